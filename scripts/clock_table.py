#!/usr/bin/env python3
"""Table of clock arrivals by group, from the arrival files that flat timing
writes with FLAT_ARRIVALS set (one file a mode and corner).

For each mode, corner and clock: each group's register count, mean arrival,
spread (latest less earliest) and offset from the top's mean, the mean that
the top's port budgets count from (the top's own registers, no macros), and
the flat mean (the registers of both levels), which flat timing's budgets
count from. Falling-edge registers, whose arrival is already less the
falling edge's time, have rows of their own and stay out of the means.

A second section gives the registers on port paths by port group and
direction, with their offsets from the top's mean, and --ports-out lists
each of them. Fails on a missing, empty or garbled file.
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
PORT_GROUPS = ("adc", "mrg", "ahb", "tap", "scan", "other")
DIRECTIONS = ("in", "out")
EDGES = ("rise", "fall")


class Row:
    __slots__ = ("mode", "corner", "clock", "group", "pin", "arrival", "edge", "ports")

    def __init__(self, mode, corner, clock, group, pin, arrival, edge, ports):
        self.mode = mode
        self.corner = corner
        self.clock = clock
        self.group = group
        self.pin = pin
        self.arrival = arrival
        self.edge = edge
        self.ports = ports

    @property
    def register(self):
        return self.pin.rsplit("/", 1)[0]


def parse_ports(text, where):
    if text == "-":
        return ()
    ports = []
    for mark in text.split(","):
        group, _, direction = mark.partition(":")
        if group not in PORT_GROUPS or direction not in DIRECTIONS:
            raise ValueError(f"{where}: unknown port mark {mark}")
        ports.append((group, direction))
    return tuple(ports)


# Files written before the edge and port fields (six fields a line) are
# still read for the arrival table; they hold no port marks.
def read(path):
    rows = []
    widths = set()
    with open(path) as file:
        for number, line in enumerate(file, 1):
            if line.startswith("#") or not line.strip():
                continue
            where = f"{path}:{number}"
            words = line.split()
            if len(words) not in (6, 8):
                raise ValueError(f"{where}: {len(words)} fields, not 8")
            widths.add(len(words))
            if len(widths) > 1:
                raise ValueError(f"{where}: {len(words)} fields among lines of {6 if len(words) == 8 else 8}")
            mode, corner, clock, group, pin, arrival = words[:6]
            try:
                arrival = float(arrival)
            except ValueError:
                raise ValueError(f"{where}: arrival {arrival} is not a number") from None
            edge, ports = "rise", None
            if len(words) == 8:
                edge = words[6]
                if edge not in EDGES:
                    raise ValueError(f"{where}: edge {edge}, not rise or fall")
                ports = parse_ports(words[7], where)
            # an SRAM's clock pin counts with its level's SRAMs
            if pin.endswith(("/A_CLK", "/B_CLK")) and not group.endswith("sram"):
                group = (group if group.startswith("u_part") else "top") + "_sram"
            rows.append(Row(mode, corner, clock, group, pin, arrival, edge, ports))
    if not rows:
        raise ValueError(f"{path}: no arrival")
    return rows


def mean(values):
    return sum(values) / len(values)


def fail(message):
    sys.exit(f"clock table: FAIL ({message})")


def arrival_lines(found, top_mean, key):
    mode, corner, clock = key
    lines = []
    for name in ORDER:
        for edge in EDGES:
            values = found.get((name, edge))
            if not values:
                continue
            label = name if edge == "rise" else f"{name} fall"
            lines.append(f"{mode:<13} {corner:<6} {clock:<10} {label:<13} {len(values):>6} "
                         f"{mean(values):>7.3f} {max(values) - min(values):>7.3f} {mean(values) - top_mean:>+7.3f}")
    return lines


def port_lines(rows, top_mean, key):
    mode, corner, clock = key
    by_port = {}
    for row in rows:
        for port in row.ports:
            by_port.setdefault(port, []).append((row.arrival - top_mean, row.register))
    lines = []
    for port in ((group, direction) for group in PORT_GROUPS for direction in DIRECTIONS):
        offsets = by_port.get(port)
        if not offsets:
            continue
        values = [offset for offset, _ in offsets]
        furthest = max(offsets, key=lambda item: abs(item[0]))
        lines.append(f"{mode:<13} {corner:<6} {clock:<10} {port[0]:<6} {port[1]:<4} {len(values):>6} "
                     f"{mean(values):>+7.3f} {min(values):>+7.3f} {max(values):>+7.3f} "
                     f"{furthest[0]:>+7.3f}  {furthest[1]}")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("folder", help="folder with arrivals_MODE_CORNER.txt")
    parser.add_argument("--title", default="", help="first line of the table")
    parser.add_argument("--out", help="table file (default: standard output)")
    parser.add_argument("--ports-out", help="list of every register on a port path, with its offset")
    args = parser.parse_args()

    groups = {}
    marked = True
    for mode in MODES:
        for corner in CORNERS:
            path = os.path.join(args.folder, f"arrivals_{mode}_{corner}.txt")
            if not os.path.exists(path):
                fail(f"missing {path}")
            try:
                rows = read(path)
            except ValueError as error:
                fail(error)
            if rows[0].ports is None:
                marked = False
            elif not any(row.ports for row in rows):
                fail(f"no register on a port path in {path}")
            for row in rows:
                if (row.mode, row.corner) != (mode, corner):
                    fail(f"{path} holds {row.mode} {row.corner}")
                groups.setdefault((mode, corner, row.clock), []).append(row)
    extra = set(glob.glob(os.path.join(args.folder, "arrivals_*.txt"))) - {
        os.path.join(args.folder, f"arrivals_{m}_{c}.txt") for m in MODES for c in CORNERS}
    if extra:
        fail(f"unknown files {sorted(extra)}")
    if args.ports_out and not marked:
        fail(f"the arrival files in {args.folder} carry no port marks")

    lines = []
    if args.title:
        lines.append(args.title)
    lines.append(f"Written by scripts/clock_table.py from {os.path.basename(os.path.normpath(args.folder))}/arrivals_*.txt.")
    lines.append("Arrival of each clock at its registers and macro clock pins, in ns, the mean of")
    lines.append("early and late as the port budgets take it; offset is from the top's mean.")
    lines.append("Falling-edge registers are taken less the falling edge's time, and are not in")
    lines.append("the means.")
    lines.append("")
    header = f"{'mode':<13} {'corner':<6} {'clock':<10} {'group':<13} {'count':>6} {'mean':>7} {'spread':>7} {'offset':>7}"
    port_header = (f"{'mode':<13} {'corner':<6} {'clock':<10} {'ports':<6} {'dir':<4} {'count':>6} "
                   f"{'mean':>7} {'early':>7} {'late':>7} {'far':>7}  furthest register")
    ordered = sorted(groups.items(), key=lambda item: (
        MODES.index(item[0][0]), CORNERS.index(item[0][1]), item[0][2]))
    top_means = {}
    for key, rows in ordered:
        found = {}
        for row in rows:
            found.setdefault((row.group, row.edge), []).append(row.arrival)
        for name in sorted({name for name, _ in found} - set(ORDER)):
            fail(f"unknown group {name}")
        top = [value for name in TOP_GROUPS for value in found.get((name, "rise"), [])]
        flat = top + [value for (name, edge), values in found.items()
                      if edge == "rise" and name.startswith("u_part") and not name.endswith("_sram")
                      for value in values]
        if not top:
            continue
        top_mean = top_means[key] = mean(top)
        mode, corner, clock = key
        lines.append(header)
        lines.extend(arrival_lines(found, top_mean, key))
        lines.append(f"{mode:<13} {corner:<6} {clock:<10} {'top mean':<13} {len(top):>6} {top_mean:>7.3f}")
        lines.append(f"{mode:<13} {corner:<6} {clock:<10} {'flat mean':<13} {len(flat):>6} "
                     f"{mean(flat):>7.3f} {'':>7} {mean(flat) - top_mean:>+7.3f}")
        lines.append("")

    lines.append("Registers on port paths: capture registers of the inputs and launch registers")
    lines.append("of the outputs, by port group and direction. Offsets from the top's mean in ns:")
    lines.append("their mean, the earliest, the latest and the one furthest from the top's mean.")
    lines.append("")
    listed = []
    if not marked:
        lines.append("The arrival files carry no port marks (written before flat timing marked them).")
        lines.append("")
    else:
        for key, rows in ordered:
            on_ports = [row for row in rows if row.ports]
            if not on_ports:
                continue
            if key not in top_means:
                fail(f"{len(on_ports)} port registers of {key[2]} in {key[0]} {key[1]}, which has no top register")
            lines.append(port_header)
            lines.extend(port_lines(on_ports, top_means[key], key))
            lines.append("")
            listed.extend((key, row, row.arrival - top_means[key])
                          for row in sorted(on_ports, key=lambda row: row.register))

    text = "\n".join(lines) + "\n"
    if args.out:
        with open(args.out, "w") as file:
            file.write(text)
    else:
        sys.stdout.write(text)

    if args.ports_out:
        with open(args.ports_out, "w") as file:
            file.write("# mode corner clock register group edge ports offset_ns\n")
            for (mode, corner, clock), row, offset in listed:
                ports = ",".join(f"{group}:{direction}" for group, direction in row.ports)
                file.write(f"{mode} {corner} {clock} {row.register} {row.group} {row.edge} {ports} {offset:+.4f}\n")


if __name__ == "__main__":
    main()
