#!/usr/bin/env python3
"""Table of clock arrivals by group, from the arrival files that flat timing
writes with FLAT_ARRIVALS set (one file a mode and corner).

For each mode, corner and clock: each group's register count, mean arrival,
spread (latest less earliest) and offset from the top's mean, the mean that
the top's port budgets count from (the top's own registers, no macros), and
the flat mean (the registers of both levels), which flat timing's budgets
count from. Fails on a missing, empty or garbled file.
"""

import argparse
import glob
import os
import sys

TOP_GROUPS = ("io", "rls", "cfg_master", "mbist", "tap", "bridge", "other")
ORDER = TOP_GROUPS + ("top_sram",) + tuple(
    f"u_part{i}{suffix}" for suffix in ("", "_sram") for i in range(4))
MODES = ("func", "mbist", "scan_shift", "scan_capture")
CORNERS = ("slow", "fast")


def read(path):
    rows = []
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6:
                raise ValueError(f"{path}:{number}: {len(words)} fields, not 6")
            mode, corner, clock, group, pin, arrival = words
            # an SRAM's clock pin counts with its level's SRAMs
            if pin.endswith(("/A_CLK", "/B_CLK")) and not group.endswith("sram"):
                group = (group if group.startswith("u_part") else "top") + "_sram"
            rows.append((mode, corner, clock, group, float(arrival)))
    if not rows:
        raise ValueError(f"{path}: no arrival")
    return rows


def mean(values):
    return sum(values) / len(values)


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder", help="folder with arrivals_MODE_CORNER.txt")
    parser.add_argument("--title", default="", help="first line of the table")
    parser.add_argument("--out", help="table file (default: standard output)")
    args = parser.parse_args()

    groups = {}
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.folder, f"arrivals_{mode}_{corner}.txt")
            if not os.path.exists(path):
                sys.exit(f"clock table: FAIL (missing {path})")
            try:
                rows = read(path)
            except ValueError as error:
                sys.exit(f"clock table: FAIL ({error})")
            for mode_, corner_, clock, group, arrival in rows:
                if (mode_, corner_) != (mode, corner):
                    sys.exit(f"clock table: FAIL ({path} holds {mode_} {corner_})")
                groups.setdefault((mode, corner, clock), {}).setdefault(group, []).append(arrival)
    extra = set(glob.glob(os.path.join(args.folder, "arrivals_*.txt"))) - {
        os.path.join(args.folder, f"arrivals_{m}_{c}.txt") for m in MODES for c in CORNERS}
    if extra:
        sys.exit(f"clock table: FAIL (unknown files {sorted(extra)})")

    lines = []
    if args.title:
        lines.append(args.title)
    lines.append(f"Written by scripts/clock_table.py from {os.path.basename(os.path.normpath(args.folder))}/arrivals_*.txt.")
    lines.append("Arrival of each clock at its registers and macro clock pins, in ns, the mean of")
    lines.append("early and late as the port budgets take it; offset is from the top's mean.")
    lines.append("")
    header = f"{'mode':<13} {'corner':<6} {'clock':<10} {'group':<13} {'count':>6} {'mean':>7} {'spread':>7} {'offset':>7}"
    for (mode, corner, clock), found in sorted(groups.items(), key=lambda item: (
            MODES.index(item[0][0]), CORNERS.index(item[0][1]), item[0][2])):
        top = [value for name in TOP_GROUPS for value in found.get(name, [])]
        flat = top + [value for name, values in found.items()
                      if name.startswith("u_part") and not name.endswith("_sram") for value in values]
        if not top:
            continue
        top_mean = mean(top)
        lines.append(header)
        for name in ORDER:
            values = found.get(name)
            if not values:
                continue
            lines.append(f"{mode:<13} {corner:<6} {clock:<10} {name:<13} {len(values):>6} "
                         f"{mean(values):>7.3f} {max(values) - min(values):>7.3f} {mean(values) - top_mean:>+7.3f}")
        for name in sorted(set(found) - set(ORDER)):
            sys.exit(f"clock table: FAIL (unknown group {name})")
        lines.append(f"{mode:<13} {corner:<6} {clock:<10} {'top mean':<13} {len(top):>6} {top_mean:>7.3f}")
        lines.append(f"{mode:<13} {corner:<6} {clock:<10} {'flat mean':<13} {len(flat):>6} "
                     f"{mean(flat):>7.3f} {'':>7} {mean(flat) - top_mean:>+7.3f}")
        lines.append("")
    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as file:
            file.write(text)
    else:
        sys.stdout.write(text)


if __name__ == "__main__":
    main()
