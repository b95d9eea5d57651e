#!/usr/bin/env python3
"""Compare the partition's timing view with flat timing, pin by pin."""

import argparse
import hashlib
import os
import re
import sys

MODES = ("func", "scan_shift", "scan_capture", "mbist")
CORNERS = ("slow", "fast")
COLUMNS = (("flat", "signoff"), ("flat", "flow"), ("view", "signoff"), ("view", "flow"))
FIELDS = ("setup", "hold", "late", "early")


class TableError(Exception):
    pass


def number(text):
    return None if text == "." else float(text)


def read_table(path):
    match = re.fullmatch(r"(flat|view)_(signoff|flow)_(\w+)_(slow|fast)\.txt", os.path.basename(path))
    if not match:
        raise TableError(f"{path}: name is not KIND_SOURCE_MODE_CORNER.txt")
    kind, source, mode, corner = match.groups()
    rows = {}
    complete = False
    with open(path) as file:
        for line in file:
            line = line.strip()
            if not line:
                continue
            if line.startswith("# complete:"):
                complete = True
                continue
            if line.startswith("#"):
                continue
            words = line.split()
            if len(words) != 8 or words[1] not in ("input", "output"):
                raise TableError(f"{path}: unparsed line '{line}'")
            pin, direction, count, where = words[:4]
            try:
                figures = dict(zip(FIELDS, (number(word) for word in words[4:])))
            except ValueError:
                raise TableError(f"{path}: unparsed line '{line}'")
            rows[pin] = {"direction": direction, "receivers": int(count), "where": where,
                         "clock": pin.split("/")[-1] == "clk_sample", **figures}
    if not complete:
        raise TableError(f"{path}: table not complete")
    if not rows:
        raise TableError(f"{path}: no pins")
    return (kind, source, mode, corner), rows


def optimism(view, flat):
    """How much better the view times the pin than flat timing, in ns, and why."""
    # a clock pin's slack is that of every path the clock reaches, inside
    # the partition too; its boundary paths are those of the data pins
    if view["clock"]:
        return None, ""
    found = []
    for field in ("setup", "hold"):
        if flat[field] is None:
            continue
        if view[field] is None:
            found.append((float("inf"), f"no {field} check"))
        else:
            found.append((view[field] - flat[field], f"{field} slack"))
    if view["direction"] == "output" and view["where"] == "top" and flat["where"] == "top":
        if flat["late"] is not None and view["late"] is not None:
            found.append((flat["late"] - view["late"], "late arrival"))
        if flat["early"] is not None and view["early"] is not None:
            found.append((view["early"] - flat["early"], "early arrival"))
    if not found:
        return None, ""
    return max(found)


def show(value, digits=3):
    if value is None:
        return "."
    if value == float("inf"):
        return "none"
    return f"{value:+.{digits}f}"


def digest(path):
    with open(path, "rb") as file:
        return hashlib.sha256(file.read()).hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--limit", type=float, required=True, help="flag above this optimism, ns")
    parser.add_argument("--title", required=True)
    parser.add_argument("--views", required=True)
    parser.add_argument("--build", required=True)
    parser.add_argument("--instances", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("tables", nargs="+")
    args = parser.parse_args()

    tables = {}
    for path in args.tables:
        if not os.path.isfile(path):
            raise TableError(f"missing table {path}")
        key, rows = read_table(path)
        tables[key] = rows
    modes = [mode for mode in MODES if any(key[2] == mode for key in tables)]
    corners = [corner for corner in CORNERS if any(key[3] == corner for key in tables)]
    for mode in modes:
        for corner in corners:
            for kind, source in COLUMNS:
                if (kind, source, mode, corner) not in tables:
                    raise TableError(f"no {kind} {source} table for {mode} at {corner}")

    pins = sorted(tables[("view", "signoff", modes[0], corners[0])],
                  key=lambda name: (name.split("/")[0], [int(part) if part.isdigit() else part
                                                        for part in re.split(r"(\d+)", name)]))
    for key, rows in tables.items():
        missing = set(pins) ^ set(rows)
        if missing:
            raise TableError(f"{' '.join(key)}: pins differ from the view's: {' '.join(sorted(missing)[:5])}")

    # one record a pin, mode and corner
    records = []
    for pin in pins:
        for mode in modes:
            for corner in corners:
                figures = {(kind, source): tables[(kind, source, mode, corner)][pin] for kind, source in COLUMNS}
                value, reason = optimism(figures[("view", "signoff")], figures[("flat", "signoff")])
                flow_value, _ = optimism(figures[("view", "flow")], figures[("flat", "flow")])
                records.append({"pin": pin, "mode": mode, "corner": corner, "figures": figures,
                                "optimism": value, "reason": reason, "flow_optimism": flow_value})

    flagged = [record for record in records if record["optimism"] is not None and record["optimism"] > args.limit]
    flagged_pins = sorted({record["pin"] for record in flagged}, key=pins.index)
    compared = [record for record in records if record["optimism"] is not None]

    lines = []
    lines.append(args.title)
    lines.append("")
    lines.append(f"build: {os.path.abspath(args.build)}")
    for corner in corners:
        path = os.path.join(args.views, f"dgm_part_{corner}.lib")
        lines.append(f"view at {corner}: {os.path.abspath(path)} (sha256 {digest(path)}...)")
    lines.append("")
    lines.append("Method. Each mode (constraints/dgm_top_MODE.sdc) is timed at each corner with propagated")
    lines.append("clocks in four sessions: flat, with both levels' netlists and their parasitics joined")
    lines.append("across the partition pins, once with sign-off's parasitics and once with the flow's")
    lines.append("extraction; and the top's netlist with the partition as its Liberty view and the top's")
    lines.append("parasitics, again with each. The flat netlist has no timing node at a partition pin, so")
    lines.append("a pin's figures are taken at the pin's receivers: an input pin's loads inside the")
    lines.append("partition (in the view, the view's own pin) and an output pin's loads in the top. The")
    lines.append("setup and hold slack there is the worst of any path through the pin, without clock")
    lines.append("reconvergence credit on either side (the shared clock path is the top's). Output arrivals")
    lines.append("(late: latest edge, early: earliest) are compared where the receivers are top cells.")
    lines.append("Optimism is how much better the view times the pin than flat timing with sign-off's")
    lines.append("parasitics: view slack minus flat slack, flat late arrival minus the view's, the view's")
    lines.append("early arrival minus flat's; 'none' where the view has no check that flat timing makes.")
    lines.append(f"A pin is flagged where the view is optimistic by more than {args.limit * 1000:.0f} ps. The flow")
    lines.append("column gives the same difference with the flow's extraction on both sides.")
    lines.append("")

    # summary by mode and corner
    missing = [record for record in compared if record["optimism"] == float("inf")]
    numeric = [record for record in compared if record["optimism"] != float("inf")]
    lines.append(f"{'mode':<14}{'corner':<8}{'pins':>6}{'flagged':>9}{'no_check':>10}{'worst_ns':>10}  worst pin")
    for mode in modes:
        for corner in corners:
            group = [record for record in compared if record["mode"] == mode and record["corner"] == corner]
            bad = [record for record in group if record["optimism"] > args.limit]
            absent = [record for record in group if record["optimism"] == float("inf")]
            finite = [record for record in group if record["optimism"] != float("inf")]
            top = max(finite, key=lambda record: record["optimism"]) if finite else None
            lines.append(f"{mode:<14}{corner:<8}{len(group):>6}{len(bad):>9}{len(absent):>10}"
                         f"{show(top['optimism']) if top else '.':>10}  "
                         f"{top['pin'] + ' (' + top['reason'] + ')' if top else ''}")
    lines.append("")
    lines.append(f"{len(flagged_pins)} of {len(pins)} pins flagged ({len(flagged)} pin, mode and corner cases, "
                 f"{len(missing)} of them a check that the view lacks)")
    lines.append("")

    # worst cases
    def detail_header():
        return (f"{'pin':<28}{'mode':<13}{'corner':<7}{'optim':>8}  {'reason':<15}{'flow':>8}"
                f"{'setup_flat':>11}{'setup_view':>11}{'hold_flat':>10}{'hold_view':>10}"
                f"{'late_flat':>10}{'late_view':>10}{'early_flat':>11}{'early_view':>11}")

    def detail(record):
        flat = record["figures"][("flat", "signoff")]
        view = record["figures"][("view", "signoff")]
        return (f"{record['pin']:<28}{record['mode']:<13}{record['corner']:<7}{show(record['optimism']):>8}  "
                f"{record['reason']:<15}{show(record['flow_optimism']):>8}"
                f"{show(flat['setup']):>11}{show(view['setup']):>11}{show(flat['hold']):>10}{show(view['hold']):>10}"
                f"{show(flat['late']):>10}{show(view['late']):>10}{show(flat['early']):>11}{show(view['early']):>11}")

    ranked = sorted(numeric, key=lambda record: -record["optimism"])
    lines.append("Worst ten where both time the pin (sign-off's parasitics; flow: the same difference")
    lines.append("with the flow's extraction on both sides)")
    lines.append("")
    lines.append(detail_header())
    for record in ranked[:10]:
        lines.append(detail(record))
    lines.append("")

    # checks that flat timing makes and the view lacks
    if missing:
        lines.append("Checks that flat timing makes and the view lacks")
        lines.append("")
        absent_by_pin = {}
        for record in missing:
            absent_by_pin.setdefault((record["pin"], record["reason"]), []).append(f"{record['mode']}/{record['corner']}")
        for (pin, reason), cases in sorted(absent_by_pin.items(), key=lambda item: pins.index(item[0][0])):
            lines.append(f"{pin:<28}{reason:<15}{' '.join(cases)}")
        lines.append("")

    # every pin, worst over its cases per mode and corner
    lines.append("Every pin: optimism in ns by mode and corner (positive: the view is optimistic; '*' flagged)")
    lines.append("")
    heading = f"{'pin':<28}{'dir':<5}"
    for mode in modes:
        for corner in corners:
            heading += f"{(mode[:10] + '/' + corner[0]):>13}"
    lines.append(heading)
    by_key = {(record["pin"], record["mode"], record["corner"]): record for record in records}
    for pin in pins:
        direction = tables[("view", "signoff", modes[0], corners[0])][pin]["direction"]
        row = f"{pin:<28}{direction[:3]:<5}"
        for mode in modes:
            for corner in corners:
                record = by_key[(pin, mode, corner)]
                mark = "*" if record["optimism"] is not None and record["optimism"] > args.limit else " "
                row += f"{show(record['optimism']) + mark:>13}"
        lines.append(row)
    lines.append("")

    # flagged cases in full
    if flagged:
        lines.append("Flagged cases in full")
        lines.append("")
        lines.append(detail_header())
        for record in sorted(flagged, key=lambda record: (pins.index(record["pin"]), record["mode"], record["corner"])):
            lines.append(detail(record))
        lines.append("")

    verdict = "FAIL" if flagged else "PASS"
    worst = show(ranked[0]["optimism"]) if ranked else "."
    lines.append(f"view compare: {verdict} ({len(flagged_pins)} pins optimistic by more than "
                 f"{args.limit * 1000:.0f} ps, worst {worst} ns where both time the pin, "
                 f"{len(missing)} checks missing from the view)")
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(lines[-1] + f", table in {args.out}")
    return 1 if flagged else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except TableError as error:
        print(f"view compare: FAIL ({error})")
        sys.exit(1)
