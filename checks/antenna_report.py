"""Reads the report database of the kit's antenna deck and lists every marker.

The deck writes one category for each antenna rule and one item for each gate whose net breaks
the rule. The check passes only when the database holds the categories of every metal and via
layer and none of them has an item. A missing or unreadable database, or one without those
categories, fails: the deck has then not run to its end.

    python3 antenna_report.py REPORT.lyrdb [--label TEXT] [--expect-markers]

With --expect-markers the sense is turned round, for the self-test: the check then passes only when
the database has markers.
"""
import argparse
import sys
import xml.etree.ElementTree as ET

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
          "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]


def required_categories():
    names = ["Ant.a", "Ant.c"]
    for layer in LAYERS:
        if layer.startswith(("Metal", "TopMetal")):
            names += [f"Ant.b_{layer}", f"Ant.e_{layer}"]
        else:
            names += [f"Ant.d_{layer}", f"Ant.f_{layer}"]
    return names


def read(path):
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"antenna-check: FAIL, cannot read {path}: {error}")
    categories = set()
    for category in root.iter("category"):
        name = category.findtext("name")
        if name:
            categories.add(name.strip("'"))
    items = []
    for item in root.iter("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        if not category:
            sys.exit(f"antenna-check: FAIL, an item without a category in {path}")
        items.append((category, values[0] if values else ""))
    return categories, items


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--label", default="")
    parser.add_argument("--expect-markers", action="store_true")
    args = parser.parse_args()

    categories, items = read(args.report)
    missing = [name for name in required_categories() if name not in categories]
    if missing:
        sys.exit(f"antenna-check: FAIL, {args.report} lacks {len(missing)} rule categories "
                 f"({', '.join(missing[:4])}...): the deck did not run to its end")

    label = f" {args.label}" if args.label else ""
    print(f"antenna-check{label}: {len(categories)} rule categories, {len(items)} markers")
    by_rule = {}
    for category, value in items:
        by_rule.setdefault(category, []).append(value)
    for category in sorted(by_rule):
        values = by_rule[category]
        print(f"  {category}: {len(values)} markers, first at {values[0][:120]}")

    if args.expect_markers:
        if not items:
            sys.exit(f"antenna-check{label}: FAIL, no marker where one was expected")
        print(f"antenna-check{label}: PASS, the expected markers were found")
    else:
        if items:
            sys.exit(f"antenna-check{label}: FAIL, {len(items)} markers")
        print(f"antenna-check{label}: PASS, no net over the kit's ratio")


if __name__ == "__main__":
    main()
