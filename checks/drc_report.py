"""Lists the markers of a KLayout report database by rule and fails on any.

    python3 drc_report.py REPORT.lyrdb LOG [--label TEXT] [--expect-markers]

The deck's log must say that the run completed, or the check fails: a deck that stopped early leaves
a database with fewer rules and no markers. With --expect-markers the sense is turned round, for the
self-test.
"""
import argparse
import re
import sys
import xml.etree.ElementTree as ET
from collections import Counter, defaultdict


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("log")
    parser.add_argument("--label", default="drc-extra")
    parser.add_argument("--expect-markers", action="store_true")
    args = parser.parse_args()

    try:
        log = open(args.log, encoding="utf-8", errors="replace").read()
    except OSError as error:
        sys.exit(f"{args.label}: FAIL, cannot read the log {args.log}: {error}")
    if not re.search(r"DRC run .*completed in [0-9.]+ seconds", log):
        sys.exit(f"{args.label}: FAIL, the log {args.log} does not say that the run completed")
    try:
        root = ET.parse(args.report).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"{args.label}: FAIL, cannot read {args.report}: {error}")

    categories = [(c.findtext("name") or "").strip("'") for c in root.iter("category")]
    if not categories:
        sys.exit(f"{args.label}: FAIL, {args.report} holds no rule")
    counts = Counter()
    cells = defaultdict(Counter)
    first = {}
    for item in root.iter("item"):
        rule = (item.findtext("category") or "").strip("'")
        cell = item.findtext("cell") or ""
        counts[rule] += 1
        cells[rule][cell] += 1
        if rule not in first:
            values = [v.text or "" for v in item.iter("value")]
            first[rule] = values[0][:100] if values else ""
    print(f"{args.label}: {len(categories)} rules, {sum(counts.values())} markers")
    for rule, count in counts.most_common():
        where = ", ".join(f"{cell} {n}" for cell, n in cells[rule].most_common(4))
        print(f"  {rule}: {count} markers ({where}); first at {first[rule]}")
    if args.expect_markers:
        if not counts:
            sys.exit(f"{args.label}: FAIL, no marker where one was expected")
        print(f"{args.label}: PASS, the expected markers were found")
    elif counts:
        sys.exit(f"{args.label}: FAIL, {sum(counts.values())} markers")
    else:
        print(f"{args.label}: PASS, no marker")


if __name__ == "__main__":
    main()
