#!/usr/bin/env python3
import pathlib
import re
import sys

good, work = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
work.mkdir(parents=True, exist_ok=True)
text = good.read_text()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
groups = sorted(set(re.findall(r"^\s*-\s+(spare_\d+_\d+)_\S+\s", text, re.M)))
if len(groups) < 2:
    sys.exit(f"spare_bad: {good} holds {len(groups)} spare groups")
expect = []

# One group removed, with its pins on every net
group = groups[len(groups) // 2]
removed = re.sub(rf"^\s*-\s+{group}_\S+\s+[^;]*;\n", "", text, flags=re.M)
removed = re.sub(rf"\(\s*{group}_\S+\s+\S+\s*\)\s*", "", removed)
(work / "group_removed.def").write_text(removed)
expect.append(("group_removed", f"{group}_flop_0 is missing"))

# One spare moved by a site
flop = f"{groups[0]}_flop_1"
pattern = re.compile(rf"^(\s*-\s+{flop}\s+\S+\s+\+\s+(?:FIXED|PLACED)\s+\(\s*)(\d+)(\s)", re.M)
if not pattern.search(text):
    sys.exit(f"spare_bad: no placed {flop} in {good}")
moved = pattern.sub(lambda m: f"{m.group(1)}{int(m.group(2)) + int(0.48 * units)}{m.group(3)}", text)
(work / "spare_moved.def").write_text(moved)
expect.append(("spare_moved", f"{flop} changed from"))

(work / "expect.txt").write_text("".join(f"{name}\t{message}\n" for name, message in expect))
