#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import klayout.db as db

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from gds_merge import EMPTY_ALLOWED


def def_components(path):
    """Die in microns and the count of each master placed in a DEF."""
    die = None
    scale = 1000.0
    masters = Counter()
    section = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            scale = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            die = tuple(value / scale for value in (min(numbers[0::2]), min(numbers[1::2]),
                                                    max(numbers[0::2]), max(numbers[1::2])))
        elif words[:1] == ["COMPONENTS"]:
            section = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif section and words[:1] == ["-"]:
            masters[words[2]] += 1
    return die, masters


def plain(name):
    """Cell name without the suffix that a merge adds to a second copy."""
    return re.sub(r"(\$\d+)+$", "", name)


def signature(layout, cell, memo):
    """A cell with everything below it: its extent, its shapes by layer and
    the signatures of its instances, each child copy under its plain name."""
    index = cell.cell_index()
    if index in memo:
        return memo[index]
    shapes = []
    for layer_index in layout.layer_indexes():
        count = cell.shapes(layer_index).size()
        if count:
            info = layout.get_info(layer_index)
            shapes.append((info.layer, info.datatype, count))
    children = Counter()
    for instance in cell.each_inst():
        child = layout.cell(instance.cell_index)
        children[(plain(child.name), signature(layout, child, memo))] += instance.size()
    memo[index] = hash((str(cell.dbbox()), tuple(sorted(shapes)), tuple(sorted(children.items()))))
    return memo[index]


def main():
    parser = argparse.ArgumentParser(description="GDS of a level against its layout and its blocks' own GDS")
    parser.add_argument("--level", required=True)
    parser.add_argument("--gds", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=GDS",
                        help="a hard block, whose own GDS must stand in this one unchanged")
    args = parser.parse_args()
    name = f"gds {args.level}"

    errors = []
    blocks = dict(item.split("=", 1) for item in args.block)
    for path in [args.gds, args.def_file] + [Path(path) for path in blocks.values()]:
        if not Path(path).is_file():
            print(f"{name}: FAIL (missing {path})")
            return 1
    die, masters = def_components(args.def_file)
    layout = db.Layout()
    layout.read(str(args.gds))
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [args.level]:
        print(f"{name}: FAIL (top cells {tops}, not {args.level})")
        return 1
    top = layout.top_cell()

    box = top.dbbox()
    if die is None or abs(box.left - die[0]) > 1 or abs(box.bottom - die[1]) > 1 or \
            abs(box.right - die[2]) > 1 or abs(box.top - die[3]) > 1:
        errors.append(f"extent {box} against the die {die}")

    # every placed master, as often as the layout places it
    placed = Counter()
    for instance in top.each_inst():
        placed[layout.cell(instance.cell_index).name] += instance.size()
    for master, count in sorted(masters.items()):
        if placed[master] != count:
            errors.append(f"{master}: {placed[master]} placed in the GDS, {count} in the layout")

    # no cell of the hierarchy is without shapes, but the kit's placeholders
    empty = sorted(layout.cell(index).name for index in top.called_cells()
                   if layout.cell(index).is_empty() and not EMPTY_ALLOWED.fullmatch(plain(layout.cell(index).name)))
    if empty:
        errors.append(f"{len(empty)} cells without shapes, the first {empty[:5]}")

    # each block stands as its own GDS has it, cell by cell
    for master, path in sorted(blocks.items()):
        own = db.Layout()
        own.read(path)
        own_top = own.cell(master)
        if own_top is None or layout.cell(master) is None:
            errors.append(f"block {master} is missing from {path} or from {args.gds}")
            continue
        own_memo = {}
        merged_memo = {}
        if signature(own, own_top, own_memo) != signature(layout, layout.cell(master), merged_memo):
            own_cells = {plain(own.cell(index).name) for index in own_top.called_cells()}
            merged_cells = {plain(layout.cell(index).name) for index in layout.cell(master).called_cells()}
            errors.append(f"block {master} differs from {path} (cells in one only: "
                          f"{sorted(own_cells ^ merged_cells)[:3] or 'none'})")
        else:
            print(f"block {master}: as in {path}, {len(list(own_top.called_cells()))} cells below it")

    for error in errors[:40]:
        print(error)
    detail = (f"top cell {top.name}, {sum(placed.values())} instances of {len(placed)} cells, "
              f"{len(list(top.called_cells()))} cells in the hierarchy, {len(errors)} faults")
    print(f"{name}: {'PASS' if not errors else 'FAIL'} ({detail})")
    return 0 if not errors else 1


if __name__ == "__main__":
    sys.exit(main())
