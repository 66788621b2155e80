import argparse
import os

import klayout.db as db
import klayout.lay as lay

SHOWN = [(1, 0), (10, 0), (67, 0), (126, 0), (134, 0), (133, 0), (41, 0), (9, 0), (126, 22)]


def parse_args():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--box", nargs=4, type=float, required=True, metavar=("X1", "Y1", "X2", "Y2"))
    parser.add_argument("--output", required=True)
    parser.add_argument("--width", type=int, default=900)
    return parser.parse_args()


def main():
    args = parse_args()
    layer_properties = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    view = lay.LayoutView()
    view.load_layout(args.gds)
    view.load_layer_props(layer_properties)
    view.max_hier()

    # Only the layers that show the pad, its metal exit and the pad cell's Activ are drawn.
    layout = view.cellview(0).layout()
    shown = {layout.find_layer(*key) for key in SHOWN} - {None}
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        node.visible = node.layer_index() in shown
        iterator.next()

    x1, y1, x2, y2 = args.box
    height = round(args.width * (y2 - y1) / (x2 - x1))
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.zoom_box(db.DBox(x1, y1, x2, y2))
    view.save_image(args.output, args.width, height)
    print(f"closeup: {args.gds} ({x1:.0f}, {y1:.0f}) to ({x2:.0f}, {y2:.0f}) um, written to {args.output}")


if __name__ == "__main__":
    main()
