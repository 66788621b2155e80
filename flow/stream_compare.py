import argparse
import collections
import concurrent.futures
import hashlib
import multiprocessing
import os
import sys
import time

import klayout.db as db

from base_layers import METAL_LAYERS, CheckError, layer_name, locations, read_stream

PASSIVATION = 9
DFPAD = 41
ALLOWED_LAYERS = METAL_LAYERS | {PASSIVATION, DFPAD}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("reference")
    parser.add_argument("compared")
    parser.add_argument("--pad-cell", required=True, help="bond pad master of the compared stream")
    parser.add_argument("--old-pad-cell", required=True, help="bond pad master of the reference stream")
    parser.add_argument("--pad-count", type=int, default=60)
    parser.add_argument("--top")
    parser.add_argument("--report")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--locations", type=int, default=5)
    return parser.parse_args()


def layer_keys(layout, path):
    keys = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer < 0 or info.datatype < 0:
            raise CheckError(f"layer '{info}' in {path} has no GDS number")
        keys[(info.layer, info.datatype)] = index
    return keys


def counted(count, noun, plural=None):
    return f"{count} {noun if count == 1 else plural or noun + 's'}"


def box_text(box, dbu):
    return f"({box.left * dbu:.3f}, {box.bottom * dbu:.3f}) to ({box.right * dbu:.3f}, {box.top * dbu:.3f}) um"


# PAD BOXES
def pad_boxes(layout, top, name, path):
    cell = layout.cell(name)
    if cell is None:
        raise CheckError(f"no cell {name} in {path}")
    if cell.bbox().empty():
        raise CheckError(f"cell {name} in {path} is empty")
    boxes = collections.Counter()
    for parent in cell.each_parent_inst():
        if parent.parent_cell_index() != top.cell_index():
            continue
        for trans in parent.child_inst().cell_inst.each_cplx_trans():
            box = cell.bbox().transformed(trans)
            boxes[(box.left, box.bottom, box.right, box.top)] += 1
    return boxes


def check_pads(args, reference, reference_top, compared, compared_top):
    reference_boxes = pad_boxes(reference, reference_top, args.old_pad_cell, args.reference)
    compared_boxes = pad_boxes(compared, compared_top, args.pad_cell, args.compared)
    dbu = reference.dbu
    problems = []
    for name, boxes in ((args.old_pad_cell, reference_boxes), (args.pad_cell, compared_boxes)):
        count = sum(boxes.values())
        if count != args.pad_count:
            problems.append(f"{count} instances of {name} in {reference_top.name}, not {args.pad_count}")
    for label, extra in (("reference", reference_boxes - compared_boxes),
                         ("compared stream", compared_boxes - reference_boxes)):
        if extra:
            places = "; ".join(box_text(db.Box(*key), dbu) for key in sorted(extra)[:args.locations])
            count = counted(sum(extra.values()), "pad box", "pad boxes")
            problems.append(f"{count} only in the {label}, at {places}")
    if problems:
        raise CheckError("pad boxes differ: " + ", ".join(problems))
    return sorted(reference_boxes)


# POLYGONS
# Each worker takes whole layers. The layouts come from the parent through fork, and every
# worker keeps one deep shape store for all its layers, since one store's operations run on a
# single core and a new store would build the hierarchy again for every layer.
STREAMS = {}


def compare_layer(key):
    start = time.time()
    if "store" not in STREAMS:
        STREAMS["store"] = db.DeepShapeStore()
        STREAMS["store"].threads = 1
    store = STREAMS["store"]
    regions = []
    for side in ("reference", "compared"):
        layout, top, keys = STREAMS[side]
        if key in keys:
            regions.append(db.Region(top.begin_shapes_rec(keys[key]), store))
        else:
            regions.append(db.Region())
    result = {"key": key, "polygons": (regions[0].count(), regions[1].count()),
              "inside": 0, "outside": 0, "inside_at": [], "outside_at": []}
    difference = regions[0] ^ regions[1]
    if not difference.is_empty():
        limit = STREAMS["locations"]
        dbu = STREAMS["dbu"]
        for place, pieces in (("inside", difference & STREAMS["pads"]), ("outside", difference - STREAMS["pads"])):
            result[place] = pieces.count()
            result[f"{place}_at"] = locations(pieces, limit, dbu)
    result["seconds"] = time.time() - start
    return result


# TEXTS
# A digest per cell and layer covers the cell's own texts and its placements of cells that hold
# texts on that layer. Equal digests in the top cells mean equal texts, and only a layer whose
# digests differ is flattened, because the standard cells' labels come to millions of texts.
def text_digests(layout, top, keys):
    called = set(top.called_cells())
    called.add(top.cell_index())
    digests = {}
    for cell_index in layout.each_cell_bottom_up():
        if cell_index not in called:
            continue
        cell = layout.cell(cell_index)
        lines = collections.defaultdict(list)
        counts = collections.Counter()
        for key, index in keys.items():
            for shape in cell.shapes(index).each(db.Shapes.STexts):
                lines[key].append(f"text {shape.text.string} {shape.text.trans}")
                counts[key] += 1
        for instance in cell.each_inst():
            child = digests.get(instance.cell_index)
            if not child:
                continue
            placements = [str(trans) for trans in instance.cell_inst.each_cplx_trans()]
            for key, (digest, count) in child.items():
                lines[key].extend(f"{digest} {placement}" for placement in placements)
                counts[key] += count * len(placements)
        digests[cell_index] = {}
        for key in lines:
            digest = hashlib.sha256("\n".join(sorted(lines[key])).encode()).hexdigest()
            digests[cell_index][key] = (digest, counts[key])
    return digests[top.cell_index()]


def flat_texts(layout, top, index):
    texts = collections.Counter()
    iterator = top.begin_shapes_rec(index)
    iterator.shape_flags = db.Shapes.STexts
    while not iterator.at_end():
        text = iterator.shape().text.transformed(iterator.trans())
        texts[(text.string, text.x, text.y)] += 1
        iterator.next()
    return texts


def compare_texts():
    start = time.time()
    digests = {}
    for side in ("reference", "compared"):
        layout, top, keys = STREAMS[side]
        digests[side] = text_digests(layout, top, keys)
    pads = [db.Box(*box) for box in STREAMS["box_keys"]]
    dbu = STREAMS["dbu"]
    results = []
    for key in sorted(set(digests["reference"]) | set(digests["compared"])):
        reference = digests["reference"].get(key, ("", 0))
        compared = digests["compared"].get(key, ("", 0))
        result = {"key": key, "texts": (reference[1], compared[1]), "inside": 0, "outside": 0, "outside_at": [],
                  "inside_at": []}
        if reference[0] != compared[0]:
            flat = []
            for side in ("reference", "compared"):
                layout, top, keys = STREAMS[side]
                flat.append(flat_texts(layout, top, keys[key]) if key in keys else collections.Counter())
            for string, x, y in sorted((flat[0] - flat[1]) + (flat[1] - flat[0])):
                point = db.Point(x, y)
                place = "inside" if any(pad.contains(point) for pad in pads) else "outside"
                result[place] += 1
                if len(result[f"{place}_at"]) < STREAMS["locations"]:
                    result[f"{place}_at"].append(f"  text '{string}' at ({x * dbu:.3f}, {y * dbu:.3f}) um")
        results.append(result)
    return {"texts": results, "seconds": time.time() - start}


# COMPARISON
def compare(args, lines):
    def emit(line):
        print(line, flush=True)
        lines.append(line)

    reference, reference_top = read_stream(args.reference, args.top)
    compared, compared_top = read_stream(args.compared, args.top)
    emit(f"reference {args.reference}, top cell {reference_top.name}")
    emit(f"compared {args.compared}, top cell {compared_top.name}")
    if reference_top.name != compared_top.name:
        raise CheckError(f"top cells differ: {reference_top.name} and {compared_top.name}")
    if abs(reference.dbu - compared.dbu) > 1e-12:
        raise CheckError(f"database units differ: {reference.dbu} and {compared.dbu}")
    dbu = reference.dbu

    boxes = check_pads(args, reference, reference_top, compared, compared_top)
    pads = db.Region([db.Box(*box) for box in boxes])
    emit(f"pads: {len(boxes)} boxes of {args.old_pad_cell} and {args.pad_cell} at the same places, "
         f"{pads.merged().area() * dbu * dbu:.0f} um2")

    reference_keys = layer_keys(reference, args.reference)
    compared_keys = layer_keys(compared, args.compared)
    keys = sorted(set(reference_keys) | set(compared_keys))
    STREAMS.update(reference=(reference, reference_top, reference_keys),
                   compared=(compared, compared_top, compared_keys),
                   pads=pads, box_keys=boxes, dbu=dbu, locations=args.locations)

    # Largest layers first, so that no long layer starts last.
    def weight(key):
        total = 0
        for layout, keys_of in ((reference, reference_keys), (compared, compared_keys)):
            if key in keys_of:
                total += sum(cell.shapes(keys_of[key]).size() for cell in layout.each_cell())
        return total

    order = sorted(keys, key=weight, reverse=True)
    layer_results = {}
    with concurrent.futures.ProcessPoolExecutor(max_workers=max(1, args.threads),
                                                mp_context=multiprocessing.get_context("fork")) as pool:
        text_job = pool.submit(compare_texts)
        for result in pool.map(compare_layer, order):
            layer_results[result["key"]] = result
        text_result = text_job.result()

    # POLYGON TABLE
    changed = []
    failed = []
    emit("layer, polygons in the reference and the compared stream, differing pieces inside and outside the pads")
    for key in keys:
        result = layer_results[key]
        allowed = key[0] in ALLOWED_LAYERS
        pieces = result["inside"] + result["outside"]
        if not pieces:
            state = "equal"
            if result["polygons"][0] != result["polygons"][1]:
                state = "equal in area, polygon counts differ"
        elif allowed and not result["outside"]:
            state = "changed inside the pads"
        elif allowed:
            state = "FAIL, changed outside the pads"
        else:
            state = "FAIL, a base layer changed"
        if key not in reference_keys:
            state += " (layer only in the compared stream)"
        elif key not in compared_keys:
            state += " (layer only in the reference stream)"
        emit(f"{layer_name(key)} {result['polygons'][0]} {result['polygons'][1]} "
             f"{result['inside']} {result['outside']} {state}")
        found = result["outside_at"] if allowed else (result["outside_at"] + result["inside_at"])[:args.locations]
        for location in found:
            emit(location)
        if state.startswith("FAIL"):
            failed.append(f"{layer_name(key)} ({counted(result['outside'], 'piece')} outside the pads)" if allowed
                          else f"{layer_name(key)} ({counted(pieces, 'piece')})")
        elif pieces:
            changed.append(key)

    # TEXT TABLE
    emit("layer, texts in the reference and the compared stream, differing texts inside and outside the pads")
    for result in text_result["texts"]:
        key = result["key"]
        allowed = key[0] in ALLOWED_LAYERS
        differing = result["inside"] + result["outside"]
        if not differing:
            state = "equal"
        elif allowed and not result["outside"]:
            state = "changed inside the pads"
        else:
            state = "FAIL, texts changed " + ("outside the pads" if allowed else "on a base layer")
        emit(f"{layer_name(key)} {result['texts'][0]} {result['texts'][1]} "
             f"{result['inside']} {result['outside']} {state}")
        found = result["outside_at"] if allowed else (result["outside_at"] + result["inside_at"])[:args.locations]
        for location in found:
            emit(location)
        if state.startswith("FAIL"):
            failed.append(f"{layer_name(key)} ({counted(result['outside'], 'text')} outside the pads)" if allowed
                          else f"{layer_name(key)} ({counted(differing, 'text')})")
        elif differing and key not in changed:
            changed.append(key)

    names = " ".join(layer_name(key) for key in sorted(changed))
    emit(f"changed layers, all inside the pads: {names or 'none'}")
    slowest = max(layer_results.values(), key=lambda result: result["seconds"])
    print(f"slowest layer {layer_name(slowest['key'])} {slowest['seconds']:.1f} s, "
          f"texts {text_result['seconds']:.1f} s")

    if failed:
        return f"STREAM COMPARE FAIL: changes where none is allowed, on {', '.join(failed)}"
    if not changed:
        return f"STREAM COMPARE PASS: all {len(keys)} layers equal"
    return (f"STREAM COMPARE PASS: {len(changed)} of {len(keys)} layers changed, all on metal, via, passivation "
            f"or dfpad and inside the {len(boxes)} pads")


def main():
    args = parse_args()
    start = time.time()
    if args.report and os.path.exists(args.report):
        os.remove(args.report)
    lines = []
    try:
        verdict = compare(args, lines)
    except Exception as error:
        verdict = f"STREAM COMPARE FAIL: {error}"
    lines.append(verdict)
    if args.report:
        os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
        with open(args.report, "w") as report:
            report.write("\n".join(lines) + "\n")
    print(f"took {time.time() - start:.1f} s")
    print(verdict)
    return 0 if verdict.startswith("STREAM COMPARE PASS") else 1


if __name__ == "__main__":
    sys.exit(main())
