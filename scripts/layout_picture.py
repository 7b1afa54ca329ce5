#!/usr/bin/env python3
import argparse
import os
import sys

import klayout.lay as lay

PLATFORM_LAYERS = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                               "platforms", "asap7", "KLayout", "asap7.lyp")
# M1 to M9 drawing layers and their colours; the M8 and M9 mesh is drawn in
# outline so that the cores and the tree show through it
METAL_COLOURS = {
    (19, 0): 0x3050c0, (20, 0): 0xc03030, (30, 0): 0x30a040, (40, 0): 0xe08020,
    (50, 0): 0x9040c0, (60, 0): 0x20b0c0, (70, 0): 0xd0c020, (80, 0): 0x808080,
    (90, 0): 0xb0b0b0,
}


def main():
    parser = argparse.ArgumentParser(description="Draw a layout as a PNG, without a display.")
    parser.add_argument("layout", help="GDS or DEF of the level")
    parser.add_argument("picture", help="PNG to write")
    parser.add_argument("--width", type=int, default=1600, help="pixels")
    parser.add_argument("--layers", default=PLATFORM_LAYERS, help="KLayout layer properties")
    parser.add_argument("--metals", default="M1,M2,M3,M4,M5,M6,M7,M8,M9",
                        help="metal layers to draw, for example M6,M7 for the clock trunk")
    args = parser.parse_args()
    if not os.path.isfile(args.layout):
        sys.exit(f"layout_picture: no layout {args.layout}")

    view = lay.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.load_layout(args.layout, True)
    if os.path.isfile(args.layers):
        view.load_layer_props(args.layers)
    view.max_hier()
    shown = {(int(name[1:]) * 10 if name != "M1" else 19, 0) for name in args.metals.split(",")}
    view.zoom_fit()

    # metal only, drawn solid, so that straps, cells and the tree read at a
    # small size
    layers = view.begin_layers()
    while not layers.at_end():
        properties = layers.current().dup()
        key = (properties.source_layer, properties.source_datatype)
        colour = METAL_COLOURS.get(key) if key in shown else None
        properties.visible = colour is not None
        if colour is not None:
            properties.fill_color = colour
            properties.frame_color = colour
            properties.dither_pattern = 1 if properties.source_layer in (80, 90) else 0
        view.set_layer_properties(layers, properties)
        layers.next()

    # height follows the outline, so the picture keeps its shape
    box = view.active_cellview().cell.dbbox()
    height = max(1, round(args.width * box.height() / box.width()))
    os.makedirs(os.path.dirname(os.path.abspath(args.picture)), exist_ok=True)
    view.save_image(args.picture, args.width, height)
    print(f"{args.picture}: {args.width} x {height} from {args.layout}")


if __name__ == "__main__":
    main()
