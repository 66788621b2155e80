#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import sys

import klayout.db as kdb

KIT = pathlib.Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech"
RULES = KIT / "drc" / "rule_decks" / "sg13g2_tech_default.json"
LAYER_MAP = KIT / "sg13g2.map"


class CheckError(Exception):
    pass


def read_rule(path):
    """Space, line width and parallel run of TM2.bR, in um."""
    try:
        rules = json.loads(pathlib.Path(path).read_text())
    except (OSError, ValueError) as error:
        raise CheckError(f"cannot read the rule table: {error}")

    def find(tree):
        if isinstance(tree, dict):
            if "TM2_bR" in tree:
                return tree
            for value in tree.values():
                found = find(value)
                if found:
                    return found
        return None

    table = find(rules)
    if not table:
        raise CheckError(f"{path} has no TM2_bR")
    return float(table["TM2_bR"]), float(table["TM2_bR_w"]), float(table["TM2_bR_cr"])


def drawing_layer(path):
    """GDS layer and datatype of drawn TopMetal2 in the kit's layer map."""
    try:
        lines = pathlib.Path(path).read_text().splitlines()
    except OSError as error:
        raise CheckError(f"cannot read the layer map: {error}")
    for line in lines:
        words = line.split()
        if len(words) == 4 and words[0] == "TopMetal2" and "NET" in words[1].split(","):
            return int(words[2]), int(words[3])
    raise CheckError(f"{path} does not map drawn TopMetal2")


def load(args, layer, datatype):
    layout = kdb.Layout()
    options = kdb.LoadLayoutOptions()
    if args.def_file:
        config = options.lefdef_config
        config.map_file = str(args.layer_map)
        config.lef_files = [os.path.abspath(lef) for lef in args.lef]
        config.read_lef_with_def = False
        source = args.def_file
    else:
        source = args.gds
    if not os.path.isfile(source):
        raise CheckError(f"no layout at {source}")
    try:
        layout.read(source, options)
    except RuntimeError as error:
        raise CheckError(f"cannot read {source}: {error}")
    tops = layout.top_cells()
    if args.top:
        top = layout.cell(args.top)
        if top is None:
            raise CheckError(f"{source} has no cell {args.top}")
    elif len(tops) == 1:
        top = tops[0]
    else:
        raise CheckError(f"{source} has {len(tops)} top cells; name one with --top")
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise CheckError(f"{source} has no TopMetal2 ({layer}/{datatype})")
    region = kdb.Region(top.begin_shapes_rec(index))
    region.merge()
    return layout, region


def main():
    parser = argparse.ArgumentParser(
        description="Find TopMetal2 lines closer than the kit's TM2.bR space over a long parallel run. "
                    "The rule's figures come from the kit's DRC rule table and the layer from its layer map.")
    source = parser.add_mutually_exclusive_group(required=True)
    source.add_argument("--gds", help="layout as GDS")
    source.add_argument("--def", dest="def_file", help="layout as DEF (with --lef)")
    parser.add_argument("--lef", action="append", default=[], help="LEF read with the DEF, technology first")
    parser.add_argument("--top", help="top cell, where the layout has several")
    parser.add_argument("--rules", default=str(RULES), help="the kit's DRC rule table")
    parser.add_argument("--layer-map", default=str(LAYER_MAP), help="the kit's layer map")
    parser.add_argument("--report", help="also write the report here")
    args = parser.parse_args()

    try:
        space, width, run = read_rule(args.rules)
        layer, datatype = drawing_layer(args.layer_map)
        if args.def_file and not args.lef:
            raise CheckError("a DEF needs its LEFs (--lef)")
        layout, metal = load(args, layer, datatype)
        if metal.is_empty():
            raise CheckError("the layout has no TopMetal2")
    except CheckError as error:
        print(f"TM2.bR FAIL: {error}")
        return 1

    # WIDE LINES
    # Shrinking by half the width and growing back keeps exactly the parts wider
    # than the rule's width; a line of that width itself vanishes.
    unit = layout.dbu
    half = int(round(width / 2 / unit))
    wide = metal.sized(-half).sized(half)

    # PARALLEL RUNS
    # Every pair of TopMetal2 edges closer than the space over a projected length above
    # the rule's run, notches included, where at least one edge bounds a wide line.
    pairs = metal.space_check(int(round(space / unit)), False, kdb.Metrics.Euclidian,
                              None, int(round(run / unit)) + 1, None)
    wide_edges = wide.edges()

    def bounds_wide(edge):
        return (kdb.Edges(edge) - wide_edges).is_empty()

    found = [pair for pair in pairs.each() if bounds_wide(pair.first) or bounds_wide(pair.second)]
    found.sort(key=lambda pair: (pair.bbox().left, pair.bbox().bottom))

    lines = [f"TM2.bR: TopMetal2 lines wider than {width:g} um keep {space:g} um to a line "
             f"that runs beside them for more than {run:g} um",
             f"{len(metal)} TopMetal2 shapes, {len(wide)} wide"]
    for pair in found:
        box = pair.bbox()
        along = max(pair.first.length(), pair.second.length()) * unit
        lines.append(f"  space {pair.distance() * unit:.3f} um over {along:.1f} um, "
                     f"({box.left * unit:.2f}, {box.bottom * unit:.2f}) to ({box.right * unit:.2f}, {box.top * unit:.2f})")
    noun = "violation" if len(found) == 1 else "violations"
    lines.append(f"TM2.bR FAIL: {len(found)} {noun}" if found else "TM2.bR PASS")
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        pathlib.Path(args.report).write_text(text)
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
