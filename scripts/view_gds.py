#!/usr/bin/env python3
import argparse
import sys

import klayout.db as kdb

from check_views import kit_layers


def main():
    parser = argparse.ArgumentParser(description="Write a level's GDS view with the kit's layers only.")
    parser.add_argument("source", help="the level's final GDS")
    parser.add_argument("view", help="GDS view to write")
    parser.add_argument("design", help="top cell that the view must hold")
    arguments = parser.parse_args()

    table = kit_layers()
    layout = kdb.Layout()
    layout.read(arguments.source)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [arguments.design]:
        sys.exit(f"view_gds: {arguments.source} has top cells {tops}, not {arguments.design}")

    # LAYERS OUTSIDE THE KIT
    # The DEF reader of the GDS merge draws placement blockages on a layer
    # of its own, which no mask uses and which can reach beyond the outline.
    removed = 0
    for index in list(layout.layer_indexes()):
        info = layout.get_info(index)
        if (info.layer, info.datatype) in table:
            continue
        cells = {cell.name: cell.shapes(index).size() for cell in layout.each_cell() if cell.shapes(index).size()}
        count = sum(cells.values())
        extent = layout.top_cell().dbbox_per_layer(index)
        print(f"removed {info.layer}/{info.datatype}: {count} shapes in {', '.join(sorted(cells)) or 'no cell'}, "
              f"extent {extent}")
        layout.delete_layer(index)
        removed += count
    print(f"removed {removed} shapes outside the kit's layer table")

    # Timestamps are left out, so that the checksum follows the content.
    options = kdb.SaveLayoutOptions()
    options.format = "GDS2"
    options.gds2_write_timestamps = False
    options.gds2_libname = layout.meta_info_value("libname") or "LIB"
    layout.write(arguments.view, options)
    print(f"written {arguments.view}")


if __name__ == "__main__":
    main()
