#!/usr/bin/env python3
import argparse
import re
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--technology", required=True, help="the platform's KLayout .lyt with its layer map")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True, help="the kit's cell layouts")
    parser.add_argument("--black-boxes", default="", help="masters that have no layout")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    technology = db.Technology()
    technology.load(arguments.technology)
    options = technology.load_layout_options
    # The .lyt names its LEF relative to the DEF's folder. Absolute paths keep every via wherever the DEF lies.
    options.lefdef_config.lef_files = arguments.lef
    options.lefdef_config.read_lef_with_def = False

    layout = db.Layout()
    layout.read(arguments.def_file, options)
    top = layout.cell(arguments.top)
    if top is None:
        sys.exit(f"stream_gds: no cell {arguments.top} in {arguments.def_file}")

    # Cells keep only their place from the DEF. Their drawing comes from the kit's layouts, and vias from the
    # LEF stay as the DEF reader made them.
    for cell in layout.each_cell():
        if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
            cell.clear()
    for path in arguments.gds:
        layout.read(path)

    result = db.Layout()
    result.dbu = layout.dbu
    result.create_cell(arguments.top).copy_tree(top)

    black_boxes = re.compile(arguments.black_boxes) if arguments.black_boxes else None
    errors = 0
    for cell in result.each_cell():
        if cell.name == arguments.top:
            continue
        if cell.is_empty():
            if black_boxes and black_boxes.fullmatch(cell.name):
                print(f"{cell.name} has no layout and stays a black box")
            else:
                print(f"ERROR {cell.name} has no layout in the kit's GDS")
                errors += 1
        if cell.parent_cells() == 0:
            print(f"ERROR {cell.name} is placed nowhere")
            errors += 1
    if errors:
        sys.exit(f"stream_gds: {errors} errors")

    # no timestamps, so that the same layout always streams to the same bytes
    save_options = db.SaveLayoutOptions()
    save_options.gds2_write_timestamps = False
    result.write(arguments.out, save_options)
    print(f"wrote {arguments.out}: {sum(1 for _ in result.each_cell())} cells")


if __name__ == "__main__":
    main()
