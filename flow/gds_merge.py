#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

import klayout.db as db

# the kit's SRAMs carry placeholder cells with no shapes
EMPTY_ALLOWED = re.compile(r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
                           r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)")


def main():
    parser = argparse.ArgumentParser(description="stream a routed DEF to GDS with the cells' own layouts")
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--tech", required=True, type=Path, help="KLayout technology file")
    parser.add_argument("--lef", nargs="+", required=True, type=Path, help="technology LEF first")
    parser.add_argument("--gds", nargs="+", required=True, type=Path, help="layouts of every cell used")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()

    technology = db.Technology()
    technology.load(str(args.tech.resolve()))
    options = technology.load_layout_options
    lefdef = options.lefdef_config
    lefdef.map_file = str((args.tech.parent / Path(lefdef.map_file).name).resolve())
    # LEF paths are given whole, never looked up beside the DEF, which
    # would lose the vias without an error
    lefdef.read_lef_with_def = False
    lefdef.lef_files = [str(path.resolve()) for path in args.lef]
    # every cell comes from its layout, none from its LEF abstract
    lefdef.macro_resolution_mode = 2
    lefdef.macro_layout_files = [str(path.resolve()) for path in args.gds]
    options.lefdef_config = lefdef

    layout = db.Layout()
    layout.read(str(args.def_file), options)
    top = layout.top_cells()
    if len(top) != 1:
        sys.exit(f"gds merge: {len(top)} top cells in {args.def_file}")
    top = top[0]

    empty = []
    for cell_index in top.each_child_cell():
        cell = layout.cell(cell_index)
        if cell.is_empty() and not EMPTY_ALLOWED.fullmatch(cell.name):
            empty.append(cell.name)
    if empty:
        sys.exit(f"gds merge: no layout for {len(empty)} cells, first {sorted(empty)[:5]}")

    vias = sum(1 for _ in top.each_inst() if layout.cell(_.cell_index).name.startswith("VIA_"))
    layout.write(str(args.out))
    print(f"gds merge: {args.out} with top cell {top.name}, {layout.cells()} cells, {vias} via cells placed")


if __name__ == "__main__":
    main()
