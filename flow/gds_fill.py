import argparse
import time

import klayout.db as db

FILL_DATATYPE = 22
EDGE_SEAL = (39, 0)
ACTIV = 1
GATPOLY = 5

# Metal fill: layer, box side, pitch and space to drawn metal (um). Metal2 and Metal3,
# the densest routing layers, take the tightest pitch that the fill spacing allows.
METAL_FILL = [
    (8, 1.6, 1.6, 2.2, 2.2, 0.42),
    (10, 1.6, 1.6, 2.02, 2.02, 0.42),
    (30, 1.6, 1.6, 2.02, 2.02, 0.42),
    (50, 1.6, 1.6, 2.2, 2.2, 0.42),
    (67, 1.6, 1.6, 2.2, 2.2, 0.42),
    (126, 5.0, 10.0, 8.05, 13.05, 3.0),
    (134, 5.0, 10.0, 8.05, 13.05, 3.0),
]

# Drawing grid of every shape (um)
DRAWING_GRID = 0.005

# Extra keep-out beyond the TopMetal fill space, since sizing cuts the corners of the
# corner cells' slanted shapes a little short of the full distance (um)
SLANT_MARGIN = 0.1

# Last pass on Metal1 to Metal5: the minimum fill width at the minimum fill space
SMALL_METAL_FILL = 1.42

# The SRAMs block Metal1 to Metal4, so no fill goes into them there.
SRAM_BLOCKED = {8, 10, 30, 50}


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--input", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--activ-share", type=float, default=0.4)
    parser.add_argument("--layer", default="all", help="devices, a metal layer number, all or none")
    parser.add_argument("--parts", nargs="*", default=[], help="fill files to merge into the input")
    return parser.parse_args()


def micron(value, dbu):
    return int(round(value / dbu))


def on_grid(value, dbu):
    grid = micron(DRAWING_GRID, dbu)
    return int(round(value / grid)) * grid


def flat_region(layout, cell, layer, datatype=0):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(cell.begin_shapes_rec(index))


def grid_boxes(bounds, width, height, pitch_x, pitch_y, offset_x, offset_y, dbu):
    boxes = db.Region()
    step_x = micron(pitch_x, dbu)
    step_y = micron(pitch_y, dbu)
    size_x = micron(width, dbu)
    size_y = micron(height, dbu)
    for y in range(bounds.bottom + micron(offset_y, dbu), bounds.top, step_y):
        for x in range(bounds.left + micron(offset_x, dbu), bounds.right, step_x):
            boxes.insert(db.Box(x, y, x + size_x, y + size_y))
    return boxes


def fill_passes(inside, keepout, width, height, pitch_x, pitch_y, space, offsets, dbu):
    # Every grid box inside the seal ring that touches no keep-out. Further passes with
    # shifted grids fill the slots that the first grid missed.
    filled = db.Region()
    for offset_x, offset_y in offsets:
        boxes = grid_boxes(inside.bbox(), width, height, pitch_x, pitch_y, offset_x, offset_y, dbu)
        boxes = boxes.inside(inside).not_interacting(keepout)
        filled += boxes
        keepout = keepout + boxes.sized(micron(space, dbu))
    return filled


def main():
    args = parse_args()
    start = time.time()
    layout = db.Layout()
    layout.read(args.input)
    top = layout.top_cell()
    dbu = layout.dbu
    die_area = top.bbox().area() * dbu * dbu

    # SEAL RING INTO THE TOP CELL
    for inst in list(top.each_inst()):
        if inst.cell.name.startswith("sealring"):
            seal_cell = inst.cell_index
            inst.flatten()
            layout.prune_cell(seal_cell, -1)
    seal = flat_region(layout, top, *EDGE_SEAL).merged()
    inside = seal.holes().merged()

    # CELL OUTLINES
    outlines = db.Region()
    srams = db.Region()
    for inst in top.each_inst():
        name = inst.cell.name
        if name.startswith("VIA_"):
            continue
        outlines.insert(inst.bbox())
        if name.startswith("RM_IHPSG13"):
            srams.insert(inst.bbox())
    outlines.merge()
    print(f"outlines ready, {time.time() - start:.0f} s")

    fill_layout = db.Layout()
    fill_layout.dbu = dbu
    fill_top = fill_layout.create_cell(top.name)

    # ACTIV AND GATPOLY
    if args.layer in ("all", "devices"):
        fill_devices(args, layout, top, inside, outlines, fill_layout, fill_top, die_area, start)

    # METALS
    for layer, width, height, pitch_x, pitch_y, space in METAL_FILL:
        if args.layer in ("all", str(layer)):
            fill_metal(layout, top, inside, srams, fill_layout, fill_top, die_area, start,
                       layer, width, height, pitch_x, pitch_y, space)

    # MERGE
    for part in args.parts:
        layout.read(part)
    if args.parts:
        layout.write(args.output)
    else:
        fill_layout.write(args.output)
    print(f"written {args.output}, {time.time() - start:.0f} s")


def fill_devices(args, layout, top, inside, outlines, fill_layout, fill_top, die_area, start):
    dbu = layout.dbu
    # Device fill stays 1.1 um off every cell and off the seal ring's own device layers.
    top_devices = db.Region()
    for layer in (1, 5, 6, 7, 14, 31):
        index = layout.find_layer(layer, 0)
        if index is not None:
            top_devices.insert(top.shapes(index))
    device_keepout = (outlines.sized(micron(1.1, dbu)) + top_devices.sized(micron(1.1, dbu))).merged()

    # Activ and GatPoly fill take alternate bands, so that neither crosses the other.
    band = 20.0
    period = micron(band / args.activ_share, dbu)
    bbox = inside.bbox()
    activ_bands = db.Region()
    poly_bands = db.Region()
    gap = micron(0.6, dbu)
    y = bbox.bottom
    while y < bbox.top:
        split = y + micron(band, dbu)
        activ_bands.insert(db.Box(bbox.left, y, bbox.right, split - gap))
        poly_bands.insert(db.Box(bbox.left, split + gap, bbox.right, y + period - gap))
        y += period
    activ = fill_passes(inside & activ_bands, device_keepout, 4.0, 4.0, 5.0, 5.0, 1.0, [(0, 0), (2.5, 2.5)], dbu)
    poly = fill_passes(inside & poly_bands, device_keepout, 4.8, 4.8, 5.8, 5.8, 0.8, [(0, 0), (2.9, 2.9)], dbu)
    fill_top.shapes(fill_layout.layer(ACTIV, FILL_DATATYPE)).insert(activ)
    fill_top.shapes(fill_layout.layer(GATPOLY, FILL_DATATYPE)).insert(poly)
    print(f"Activ fill {activ.area() * dbu * dbu / die_area:.2%} of the die, "
          f"GatPoly fill {poly.area() * dbu * dbu / die_area:.2%}, {time.time() - start:.0f} s")



def tile_passes(fill_layout, fill_top, region, layer, sizes, name, dbu):
    # Each size tiles what the sizes before it left, in rasters shifted by a fraction of
    # a pitch, and keeps its own spacing to the tiles already placed. Every raster starts
    # on the 5 nm drawing grid, since the tiler would otherwise shift each polygon's
    # tiles off it.
    for index, (width, height, pitch_x, pitch_y, space, parts) in enumerate(sizes):
        cell = fill_layout.create_cell(f"{name}_{index}")
        tile = db.Box(0, 0, micron(width, dbu), micron(height, dbu))
        cell.shapes(fill_layout.layer(layer, FILL_DATATYPE)).insert(tile)
        step_x = micron(pitch_x, dbu)
        step_y = micron(pitch_y, dbu)
        shifts = [(shift_x, shift_y) for shift_x in range(parts) for shift_y in range(parts)]
        shifts.sort(key=lambda shift: (shift[0] + shift[1]) % parts)
        for shift_x, shift_y in shifts:
            origin = db.Point(on_grid(shift_x * step_x / parts, dbu), on_grid(shift_y * step_y / parts, dbu))
            remaining = db.Region()
            fill_top.fill_region(region, cell.cell_index(), tile, db.Vector(step_x, 0), db.Vector(0, step_y),
                                 origin, remaining, db.Vector(micron(space, dbu), micron(space, dbu)), None)
            region = remaining
        # A tile that found no slot leaves its cell unplaced, which would be a second top cell.
        if cell.parent_cells() == 0:
            fill_layout.delete_cell(cell.cell_index())
    placed = db.Region(fill_top.begin_shapes_rec(fill_layout.layer(layer, FILL_DATATYPE)))
    return placed.area() * dbu * dbu


def fill_metal(layout, top, inside, srams, fill_layout, fill_top, die_area, start,
               layer, width, height, pitch_x, pitch_y, space):
    dbu = layout.dbu
    drawn = flat_region(layout, top, layer)
    keepout = drawn.sized(micron(space + (SLANT_MARGIN if layer >= 126 else 0.0), dbu))
    for datatype in (23, 24):
        keepout += flat_region(layout, top, layer, datatype)
    if layer in SRAM_BLOCKED:
        keepout += srams.sized(micron(space, dbu))
    free = inside - keepout

    # Between dense routing the large tiles find few slots, and the kit wants 25% in
    # every 800 um window: the smallest legal tile takes what they leave.
    # The small tile's rasters step by a quarter pitch, so that any free slot of its size
    # lines up with one of them within 0.36 um.
    sizes = [(width, height, pitch_x, pitch_y, 0.42 if layer < 126 else 3.05, 2)]
    if layer < 126:
        sizes.append((1.0, 1.0, SMALL_METAL_FILL, SMALL_METAL_FILL, 0.42, 4))
    area = tile_passes(fill_layout, fill_top, free, layer, sizes, f"FILL_{layer}", dbu)
    print(f"layer {layer}: fill {area / die_area:.2%} of the die, {time.time() - start:.0f} s")


if __name__ == "__main__":
    main()
