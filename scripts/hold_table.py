#!/usr/bin/env python3
import argparse
import collections
import re
import sys
from pathlib import Path

CLASSES = (
    ("adc", "ADC inputs", "func"),
    ("merged", "merged outputs", "func"),
    ("ahb", "AHB ports", "func"),
    ("scan", "scan shift inside the top", "scan_shift"),
    ("lockup", "lockup latches, partition scan pins", "scan_shift"),
    ("to_partition", "functional, top to partition", "func"),
    ("from_partition", "functional, partition to top", "func"),
    ("bridge", "bridge", "func"),
    ("mbist", "MBIST to SRAMs", "mbist"),
    ("other", "other", "func"),
)
TITLES = {key: title for key, title, _ in CLASSES}
MODES = {key: mode for key, _, mode in CLASSES}
ORDER = [key for key, _, _ in CLASSES]
UNTIMED = float("inf")


def slack_value(text):
    return UNTIMED if text == "untimed" else float(text)


def shown(value):
    return "untimed" if value == UNTIMED else f"{value:+.3f}"


def read_records(path):
    info = {}
    cells = {}
    serving = collections.defaultdict(dict)
    slacks = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        kind = fields[0]
        if kind == "info" and len(fields) == 3:
            info[fields[1]] = fields[2]
        elif kind == "cell" and len(fields) == 4:
            cells[fields[1]] = (fields[2], float(fields[3]))
        elif kind == "serve" and len(fields) == 5:
            serving[fields[1]].setdefault(fields[2], {})[fields[3]] = fields[4]
        elif kind == "slack" and len(fields) == 4:
            slacks[fields[1]] = (slack_value(fields[2]), slack_value(fields[3]))
        else:
            raise ValueError(f"{path}:{number}: unparsed line")
    for key in ("mode", "corner", "parasitics", "spef", "def", "cell_area", "joined_nets"):
        if key not in info:
            raise ValueError(f"{path}: no {key}")
    if not cells:
        raise ValueError(f"{path}: no cells")
    unknown = {cls for classes in serving.values() for cls in classes} - set(ORDER)
    if unknown:
        raise ValueError(f"{path}: unknown classes {sorted(unknown)}")
    return {"info": info, "cells": cells, "serving": serving, "slacks": slacks}


def unit_of(pin):
    """the design unit of a pin's instance, or the port"""
    if pin == "-":
        return "none"
    if "/" not in pin:
        return "ports"
    return re.match(r"[^.\[/]+", pin).group(0)


def worst(slacks, endpoints, side):
    values = [slacks[end][side] for end in endpoints if end in slacks]
    return min(values, default=UNTIMED)


def main():
    parser = argparse.ArgumentParser(description="hold and delay cells by path class, from hold_table.tcl's records")
    parser.add_argument("records", nargs="+", type=Path, help="one records file per mode")
    parser.add_argument("--label", required=True, help="the build, for the header")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()

    try:
        runs = {}
        for path in args.records:
            run = read_records(path)
            runs[run["info"]["mode"]] = run
        first = next(iter(runs.values()))
        for mode, run in runs.items():
            if run["cells"] != first["cells"] or run["serving"] != first["serving"]:
                raise ValueError(f"mode {mode} found other cells or other paths than {first['info']['mode']}")
            if run["info"]["spef"] != first["info"]["spef"]:
                raise ValueError(f"mode {mode} read {run['info']['spef']}")
        for key in ORDER:
            if MODES[key] not in runs:
                raise ValueError(f"no records of mode {MODES[key]}")
    except (OSError, ValueError) as error:
        print(f"hold table: FAIL ({error})")
        return 1

    cells = first["cells"]
    serving = first["serving"]
    info = first["info"]
    cell_area = float(info["cell_area"])
    flow = runs.get("flow")

    # each cell to the class whose endpoints are worst without it
    chosen = {}
    shared = 0
    for name in cells:
        classes = serving.get(name, {"other": {}})
        shared += len(classes) > 1
        ranked = []
        for cls, ends in classes.items():
            without = worst(runs[MODES[cls]]["slacks"], ends, 1)
            fallback = worst(flow["slacks"], ends, 1) if flow else UNTIMED
            ranked.append((without, fallback, ORDER.index(cls), cls))
        chosen[name] = min(ranked)[3]

    rows = []
    listing = collections.defaultdict(list)
    for cls in ORDER:
        members = [name for name in cells if chosen[name] == cls]
        slacks = runs[MODES[cls]]["slacks"]
        ends = set()
        for name in members:
            cell_ends = serving.get(name, {}).get(cls, {})
            ends.update(cell_ends)
            worst_end = min(cell_ends, default="-", key=lambda end: (
                slacks.get(end, (UNTIMED, UNTIMED))[1], flow["slacks"].get(end, (UNTIMED, UNTIMED))[1] if flow else 0))
            listing[cls].append((
                worst(slacks, cell_ends, 1), name, cells[name][0], cells[name][1],
                worst(slacks, cell_ends, 0), worst(flow["slacks"], cell_ends, 1) if flow else UNTIMED,
                worst_end, cell_ends.get(worst_end, "-")))
        area = sum(cells[name][1] for name in members)
        failing = sum(1 for end in ends if end in slacks and slacks[end][1] < 0)
        rows.append((TITLES[cls], len(members), area, 100.0 * area / cell_area, MODES[cls], len(ends), failing,
                     worst(slacks, ends, 0), worst(slacks, ends, 1),
                     worst(flow["slacks"], ends, 1) if flow else UNTIMED))

    total_area = sum(area for _, area in cells.values())
    spare = [entry for cls in ORDER for entry in listing[cls]
             if entry[0] >= 0 and (entry[5] >= 0 or not flow)]
    spare_area = sum(entry[3] for entry in spare)
    pairs = collections.Counter()
    for entry in listing["other"]:
        ends = [unit_of(entry[7]), unit_of(entry[6])]
        pairs[" to ".join(ends) if ends[0] != ends[1] else f"within {ends[0]}"] += 1
    spef_name = Path(info["spef"]).name
    lines = [
        f"Hold and delay cells of dgm_top, {args.label}: final DEF, {info['corner']} corner, "
        f"{info['parasitics']} ({spef_name}); scripts/hold_table.tcl.",
        f"Method: each cell's fanout endpoints timed for hold with the cells in, then with all {len(cells)} taken out "
        f"by remove_buffers (placement estimate on the {info['joined_nets']} nets that joined, the extraction on "
        f"every other net); a class is timed in its mode (column mode) and in the flow's; a cell serving several "
        f"classes goes to the one whose endpoints are worst without it.",
        "",
        f"{'class':<38} {'cells':>5} {'area_um2':>9} {'share_%':>7}  {'mode':<10} {'endpoints':>9} "
        f"{'failing':>7} {'now_ns':>8} {'without_ns':>10} {'flow_without_ns':>15}",
    ]
    for title, count, area, share, mode, ends, failing, now, without, flow_without in rows:
        lines.append(f"{title:<38} {count:>5} {area:>9.1f} {share:>7.3f}  {mode:<10} {ends:>9} {failing:>7} "
                     f"{shown(now):>8} {shown(without):>10} {shown(flow_without):>15}")
    lines.append(f"{'all':<38} {len(cells):>5} {total_area:>9.1f} {100.0 * total_area / cell_area:>7.3f}")
    masters = collections.Counter(master for master, _ in cells.values())
    named = sum(1 for name in cells if re.fullmatch(r"hold\d+", name))
    lines += [
        "",
        f"Cell area of the top {cell_area:.1f} um2 (blocks, fill, decap and antenna cells left out). Of the "
        f"{len(cells)} cells {named} are named hold<N> and {len(cells) - named} are other delay cells; masters: "
        + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())) + ".",
        f"{len(spare)} cells ({spare_area:.1f} um2, {100.0 * spare_area / cell_area:.3f}%) serve endpoints that "
        "stay at or above 0 ns (or untimed) without them, in their class's mode and in the flow's. "
        "The other class by the units at its cells' worst paths: " + ", ".join(f"{pair} {count}" for pair, count in pairs.most_common()) + ".",
        f"{shared} cells serve more than one class. endpoints: the endpoints that the class's cells reach; "
        "failing: of those, the ones under 0 ns without the cells; now_ns: the worst of them as built; "
        "without_ns: the worst of them without the cells, in the class's mode; flow_without_ns: the same in the "
        "flow's mode (dgm_top_flow.sdc), whose constraints the repair timed, here on this timer and these "
        "parasitics.",
        "Limits: an endpoint's slack is the worst over every path into it, not only the path through the cell, "
        "so a cell on a shared net is charged with its neighbours' paths; the cells are taken out all at once, "
        "so a cell is charged with the whole chain it sits in; the joined nets carry a placement estimate in "
        "place of their routed wire; one corner only (the repair also holds the slow corner); an endpoint that "
        "the class's mode does not time shows as untimed.",
    ]
    for cls in ORDER:
        if not listing[cls]:
            continue
        lines += ["", f"{TITLES[cls]} ({MODES[cls]}): cell, master, area_um2, without_ns, now_ns, "
                  "flow_without_ns, worst endpoint, a startpoint"]
        for without, name, master, area, now, flow_without, end, start in sorted(listing[cls]):
            lines.append(f"  {name:<20} {master:<22} {area:>7.2f} {shown(without):>8} {shown(now):>8} "
                         f"{shown(flow_without):>8}  {end}  {start}")

    args.out.write_text("\n".join(lines) + "\n")
    print("\n".join(lines[:len(rows) + 6]))
    print(f"hold table: written to {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
