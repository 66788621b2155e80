import argparse
import collections
import hashlib
import os
import sys
import time

import klayout.db as db

# Metal and via layers of IHP SG13G2, every datatype: Metal1 8, Via1 19, Metal2 10, Via2 29,
# Metal3 30, Via3 49, Metal4 50, Via4 66, Metal5 67, TopVia1 125, TopMetal1 126, TopVia2 133,
# TopMetal2 134. Every other layer is a base layer.
METAL_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}


class CheckError(Exception):
    pass


def parse_args():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    digest = commands.add_parser("digest")
    digest.add_argument("gds")
    digest.add_argument("--top")
    digest.add_argument("--summary", help="file for the digest and the shape counts per layer")
    digest.add_argument("--expect", help="digest that the stream must give")

    xor = commands.add_parser("xor")
    xor.add_argument("reference")
    xor.add_argument("compared")
    xor.add_argument("--top")
    xor.add_argument("--report")
    xor.add_argument("--threads", type=int, default=4)
    xor.add_argument("--locations", type=int, default=5)
    return parser.parse_args()


def read_stream(path, top_name):
    if not os.path.isfile(path):
        raise CheckError(f"no stream {path}")
    layout = db.Layout()
    layout.read(path)
    if top_name:
        top = layout.cell(top_name)
        if top is None:
            raise CheckError(f"no cell {top_name} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            names = ", ".join(cell.name for cell in tops)
            raise CheckError(f"{path} has {len(tops)} top cells ({names}); name one with --top")
        top = tops[0]
    return layout, top


def base_layers(layout, path):
    # A layer known only by name can't be sorted into base or metal.
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise CheckError(f"layer '{info}' in {path} has no GDS number")
        if info.layer not in METAL_LAYERS:
            layers[(info.layer, info.datatype)] = index
    return dict(sorted(layers.items()))


def layer_name(key):
    return f"{key[0]}/{key[1]}"


# DIGEST
# Each cell's digest covers its own base-layer polygons and its instances of cells that hold base
# shapes, by the child's digest and the transformation of every array member. Cell names, the
# order of cells and shapes, and any cell with metal and via shapes alone (router vias, metal fill)
# do not enter it.
def cell_digests(layout, top, layers):
    called = set(top.called_cells())
    called.add(top.cell_index())
    digests = {}
    flat_counts = {}
    texts = collections.Counter()
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in called:
            continue
        cell = layout.cell(cell_index)
        lines = []
        counts = collections.Counter()

        for key, index in layers.items():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            polygons = []
            for shape in shapes.each():
                if shape.is_text():
                    texts[key] += 1
                    continue
                polygon = shape.polygon
                if polygon is None:
                    raise CheckError(f"unreadable shape {shape} on {layer_name(key)} in cell {cell.name}")
                polygons.append(str(polygon))
            if polygons:
                polygons.sort()
                lines.append(f"layer {layer_name(key)} {len(polygons)}")
                lines.extend(polygons)
                counts[key] += len(polygons)

        placements = []
        for instance in cell.each_inst():
            child = digests.get(instance.cell_index)
            if child is None:
                continue
            for trans in instance.cell_inst.each_cplx_trans():
                placements.append(f"{child} {trans}")
            for key, count in flat_counts[instance.cell_index].items():
                counts[key] += count * instance.size()
        if placements:
            placements.sort()
            lines.append(f"instances {len(placements)}")
            lines.extend(placements)

        if lines:
            digests[cell_index] = hashlib.sha256("\n".join(lines).encode()).hexdigest()
            flat_counts[cell_index] = counts
    return digests, flat_counts, texts


def run_digest(args):
    start = time.time()
    if args.summary and os.path.exists(args.summary):
        os.remove(args.summary)
    layout, top = read_stream(args.gds, args.top)
    layers = base_layers(layout, args.gds)
    digests, flat_counts, texts = cell_digests(layout, top, layers)
    if top.cell_index() not in digests:
        raise CheckError(f"cell {top.name} holds no base-layer shape")
    total = hashlib.sha256(f"dbu {layout.dbu:.6f}\n{digests[top.cell_index()]}".encode()).hexdigest()
    counts = flat_counts[top.cell_index()]

    lines = [f"stream {args.gds}", f"top cell {top.name}",
             f"cells holding base shapes {len(digests)} of {len(top.called_cells()) + 1}",
             "layer polygons"]
    for key in layers:
        if counts[key] or texts[key]:
            note = f" (and {texts[key]} texts in cell definitions, not digested)" if texts[key] else ""
            lines.append(f"{layer_name(key)} {counts[key]}{note}")
    lines.append(f"digest {total}")
    for line in lines:
        print(line)
    if args.summary:
        os.makedirs(os.path.dirname(os.path.abspath(args.summary)), exist_ok=True)
        with open(args.summary, "w") as summary:
            summary.write("\n".join(lines) + "\n")
    print(f"took {time.time() - start:.1f} s")

    if args.expect and args.expect != total:
        print(f"BASE LAYERS DIGEST FAIL: {total} is not the expected {args.expect}")
        return 1
    print(f"BASE LAYERS DIGEST {total}")
    return 0


# XOR
# Each base layer of both streams is compared in KLayout's deep mode, which keeps the hierarchy but
# gives the flat result. A layer in one stream alone is compared against nothing.
def run_xor(args):
    start = time.time()
    if args.report and os.path.exists(args.report):
        os.remove(args.report)
    reference, reference_top = read_stream(args.reference, args.top)
    compared, compared_top = read_stream(args.compared, args.top)
    if abs(reference.dbu - compared.dbu) > 1e-12:
        raise CheckError(f"database units differ: {reference.dbu} and {compared.dbu}")
    reference_layers = base_layers(reference, args.reference)
    compared_layers = base_layers(compared, args.compared)
    keys = sorted(set(reference_layers) | set(compared_layers))
    reference_digests, reference_counts, _ = cell_digests(reference, reference_top, reference_layers)
    compared_digests, compared_counts, _ = cell_digests(compared, compared_top, compared_layers)
    reference_counts = reference_counts.get(reference_top.cell_index(), collections.Counter())
    compared_counts = compared_counts.get(compared_top.cell_index(), collections.Counter())
    same_digest = reference_digests.get(reference_top.cell_index()) == compared_digests.get(compared_top.cell_index())

    # Cells with metal and via shapes alone hold nothing to compare, and the router's vias and the
    # metal fill make up most of the instances, so they go before the deep regions are built.
    # A cell's bounding box on a layer covers its whole subtree.
    for layout, top, layers in ((reference, reference_top, reference_layers),
                                (compared, compared_top, compared_layers)):
        metal_only = [index for index in top.called_cells()
                      if all(layout.cell(index).bbox(layer).empty() for layer in layers.values())]
        layout.delete_cells(metal_only)

    store = db.DeepShapeStore()
    store.threads = args.threads
    lines = [f"reference {args.reference}", f"compared {args.compared}",
             f"digests {'equal' if same_digest else 'different'}",
             "layer, polygons in the reference and the compared stream, differing pieces"]
    print("\n".join(lines))
    failed_layers = 0
    failed_shapes = 0
    dbu = reference.dbu
    for key in keys:
        regions = []
        for layout, top, layers in ((reference, reference_top, reference_layers),
                                    (compared, compared_top, compared_layers)):
            if key in layers:
                regions.append(db.Region(top.begin_shapes_rec(layers[key]), store))
            else:
                regions.append(db.Region())
        difference = regions[0] ^ regions[1]
        count = difference.count()
        missing = ""
        if key not in reference_layers:
            missing = " (layer only in the compared stream)"
        elif key not in compared_layers:
            missing = " (layer only in the reference stream)"
        line = f"{layer_name(key)} {reference_counts[key]} {compared_counts[key]} {count}{missing}"
        print(line)
        lines.append(line)
        if count:
            failed_layers += 1
            failed_shapes += count
            for location in locations(difference, args.locations, dbu):
                print(location)
                lines.append(location)

    if failed_shapes:
        verdict = (f"BASE LAYERS XOR FAIL: {failed_shapes} pieces differ on {failed_layers} "
                   f"of {len(keys)} base layers")
    else:
        verdict = f"BASE LAYERS XOR PASS: {len(keys)} base layers equal"
    lines.append(verdict)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    print(f"took {time.time() - start:.1f} s")
    print(verdict)
    return 1 if failed_shapes else 0


def locations(region, limit, dbu):
    iterator, trans = region.begin_shapes_rec()
    found = []
    while not iterator.at_end() and len(found) < limit:
        box = (trans * iterator.trans() * iterator.shape().polygon).bbox()
        found.append(f"  at ({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to "
                     f"({box.right * dbu:.3f}, {box.top * dbu:.3f}) um")
        iterator.next()
    return found


def main():
    args = parse_args()
    label = "BASE LAYERS DIGEST" if args.command == "digest" else "BASE LAYERS XOR"
    try:
        return run_digest(args) if args.command == "digest" else run_xor(args)
    except Exception as error:
        print(f"{label} FAIL: {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
