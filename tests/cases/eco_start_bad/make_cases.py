#!/usr/bin/env python3
import pathlib
import re
import sys

good, work = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2])
work.mkdir(parents=True, exist_ok=True)
text = good.read_text()
units = int(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))

# One logic cell moved by a site
pattern = re.compile(r"^(\s*-\s+core\.\S+\s+sg13g2_\S+\s+.*?\+\s+PLACED\s+\(\s*)(\d+)(\s)", re.M)
match = pattern.search(text)
if not match:
    sys.exit(f"eco_start_bad: no placed core cell in {good}")
moved = text[:match.start(2)] + str(int(match.group(2)) + int(0.48 * units)) + text[match.end(2):]
(work / "cell_moved.def").write_text(moved)
