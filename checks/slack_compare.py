import argparse
import json
import re
import sys

KINDS = ["setup", "hold", "output_setup", "output_hold", "recovery", "removal"]


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("before", help="report.json of the earlier run")
    parser.add_argument("after", help="report.json of the later run")
    parser.add_argument("--names", nargs=2, default=["before", "after"])
    return parser.parse_args()


def slack_items(path):
    try:
        report = json.load(open(path))
        items = report["checks"]["slack"]["items"]
    except (OSError, ValueError, KeyError) as error:
        sys.exit(f"slack-compare: FAIL, cannot read the slack items of {path}: {error}")
    found = {}
    for item in items:
        kind, mode, corner = (item["name"].split("/") + ["", ""])[:3]
        match = re.match(r"(-?[0-9.]+) ns \(at least [^)]*\), (.*)", item.get("text", ""))
        if kind in KINDS and match:
            found[(kind, mode, corner)] = (float(match.group(1)), match.group(2))
    if not found:
        sys.exit(f"slack-compare: FAIL, {path} has no slack item")
    return found


def main():
    args = parse_args()
    before = slack_items(args.before)
    after = slack_items(args.after)
    width = 14
    print(f"{'check':<14} {'mode':<6} {'corner':<16} {args.names[0]:>{width}} {args.names[1]:>{width}}  path in {args.names[1]}")
    for key in sorted(set(before) | set(after), key=lambda key: (KINDS.index(key[0]), key[1], key[2])):
        old = f"{before[key][0]:+.3f} ns" if key in before else "none"
        new = f"{after[key][0]:+.3f} ns" if key in after else "none"
        path = after[key][1] if key in after else ""
        print(f"{key[0]:<14} {key[1]:<6} {key[2]:<16} {old:>{width}} {new:>{width}}  {path}")
    missing = set(before) ^ set(after)
    if missing:
        sys.exit(f"slack-compare: FAIL, {len(missing)} items are in one run only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
