"""Writes a copy of a DEF that keeps the pad ring, the bond pads, the SRAMs and the power grid.

    python3 def_macros_only.py IN.def OUT.def

Standard cells are left out of COMPONENTS, with every signal net, so that a layout from before
detailed placement, where cells still overlap, can be streamed with the kit's cells and checked
by the kit's deck: what stays is legal from the floorplan on. Each kept component is named in the
output's count. The script fails on a DEF without the sections it edits, or one that keeps no pad.
"""
import re
import sys

# Standard cells are sg13g2_ and a lower-case name; the pad-row cells are sg13g2_ and upper case.
STANDARD_CELL = re.compile(r"sg13g2_[a-z]")


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    source, target = sys.argv[1], sys.argv[2]
    try:
        lines = open(source, encoding="utf-8").read().split("\n")
    except OSError as error:
        sys.exit(f"def_macros_only: FAIL, cannot read {source}: {error}")

    out = []
    kept, dropped = {}, 0
    seen = set()
    section = None
    component = []
    for line in lines:
        words = line.split()
        word = words[0] if words else ""
        if section is None and word in ("COMPONENTS", "NETS"):
            section = word
            seen.add(word)
            if word == "COMPONENTS":
                start = len(out)
                out.append(line)
            continue
        if section == "COMPONENTS":
            if words[:2] == ["END", "COMPONENTS"]:
                out[start] = f"COMPONENTS {sum(kept.values())} ;"
                out.append(line)
                section = None
                continue
            component.append(line)
            if line.rstrip().endswith(";"):
                text = " ".join(component).split()
                component = []
                if len(text) < 3 or text[0] != "-":
                    sys.exit(f"def_macros_only: FAIL, a component line not read: {' '.join(text)[:80]}")
                if STANDARD_CELL.match(text[2]):
                    dropped += 1
                else:
                    kept[text[2]] = kept.get(text[2], 0) + 1
                    out.append("    " + " ".join(text))
            continue
        if section == "NETS":
            if words[:2] == ["END", "NETS"]:
                out.extend(["NETS 0 ;", "END NETS"])
                section = None
            continue
        out.append(line)

    if section is not None or seen != {"COMPONENTS", "NETS"} or not kept:
        sys.exit(f"def_macros_only: FAIL, {source} has no COMPONENTS or NETS section that could be read")
    if not any(name.startswith("sg13g2_IOPad") for name in kept):
        sys.exit(f"def_macros_only: FAIL, {source} holds no pad cell")
    open(target, "w", encoding="utf-8").write("\n".join(out))
    print(f"def_macros_only: kept {sum(kept.values())} components of {len(kept)} kinds, left out {dropped} standard cells")


if __name__ == "__main__":
    main()
