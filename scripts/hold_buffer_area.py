#!/usr/bin/env python3
import argparse
import os
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
CELL_LEF = PLATFORM / "lef" / "sg13g2_stdcell.lef"
LAYOUT_STAGES = ("final", "7_eco", "6_route", "5_cts", "4_place")
LIMIT_PCT = 2.0

# the hold repair names its buffers hold1, hold2 and so on; delay cells
# serve hold alone, whoever placed them
HOLD_NAME = r"hold\d+"
HOLD_MASTER = r"sg13g2_dlygate\w*"

# cells that carry no logic, and blocks, are left out of the cell area
PHYSICAL_MASTER = r"sg13g2_(fill|decap|antenna)\w*"
BLOCK_MASTER = r"RM_IHPSG13_\w+|dgm_part"


def cell_sizes(lef):
    sizes = {}
    master = None
    for line in open(lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "MACRO":
            master = words[1]
        elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
            sizes[master] = float(words[1]) * float(words[3].rstrip(";"))
        elif master and words[:1] == ["END"] and words[1:2] == [master]:
            master = None
    return sizes


def components(def_file):
    """(name, master) of every component in a DEF."""
    found = []
    inside = False
    for line in open(def_file):
        words = line.split()
        if words[:1] == ["COMPONENTS"]:
            inside = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif inside and words[:1] == ["-"] and len(words) >= 3:
            found.append((words[1].replace("\\", ""), words[2]))
    if not inside:
        raise ValueError(f"no COMPONENTS section in {def_file}")
    return found


def newest_def(build, level):
    for stage in LAYOUT_STAGES:
        path = build / level / f"{stage}.def"
        if path.is_file():
            return path
    raise FileNotFoundError(f"no placed or routed DEF of {level} in {build / level}")


def main():
    parser = argparse.ArgumentParser(description="area of hold buffers against the cell area")
    parser.add_argument("inputs", nargs="*", help="DEF files; default the newest DEF of each level")
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--lef", type=Path, default=CELL_LEF)
    parser.add_argument("--limit", type=float, default=LIMIT_PCT, help="percent of the cell area")
    args = parser.parse_args()

    passed = True
    try:
        sizes = cell_sizes(args.lef)
        defs = [Path(name) for name in args.inputs] or [newest_def(args.build, level)
                                                        for level in ("dgm_part", "dgm_top")]
        for def_file in defs:
            cell_area = 0.0
            hold_area = 0.0
            hold_count = 0
            for name, master in components(def_file):
                if re.fullmatch(PHYSICAL_MASTER, master) or re.fullmatch(BLOCK_MASTER, master):
                    continue
                if master not in sizes:
                    raise ValueError(f"{master} of {name} is not in {args.lef}")
                cell_area += sizes[master]
                if re.fullmatch(HOLD_NAME, name) or re.fullmatch(HOLD_MASTER, master):
                    hold_area += sizes[master]
                    hold_count += 1
            if cell_area == 0.0:
                raise ValueError(f"no standard cells in {def_file}")
            share = 100.0 * hold_area / cell_area
            within = share <= args.limit
            passed = passed and within
            print(f"{def_file}: {hold_count} hold cells, {hold_area:.1f} of {cell_area:.1f} um2 "
                  f"of cells, {share:.3f}% (limit {args.limit}%){'' if within else ', over'}")
    except (OSError, ValueError) as error:
        print(f"hold buffer area: FAIL ({error})")
        return 1
    print(f"hold buffer area: {'PASS' if passed else 'FAIL'} ({len(defs)} layouts)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
