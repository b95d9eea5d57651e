#!/usr/bin/env python3
"""Holds a placed level to its floorplan and scan targets.

usage: check_floorplan.py LEVEL [--def FILE] [--build DIR]
"""
import argparse
import json
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk") + "/ihp-sg13g2/libs.ref"
DATA_BUSES = [("adc_hg_data", 12), ("adc_hg_valid", 0), ("adc_lg_data", 12),
              ("adc_lg_valid", 0), ("mrg_data", 16), ("mrg_valid", 0)]
NORTH_PREFIXES = ("cfg_", "pair_", "wb_", "bist_", "scan_", "ahb_", "tap_")
NORTH_SINGLES = {"test_mode", "clk_fabric", "tck", "trst_n", "rst_fabric_n", "rst_sample_n"}


def read_settings(level):
    """The level's settings; the column outline's block counts only when
    DGM_OUTLINE selects it, as in the flow."""
    settings = {}
    text = open(os.path.join(ROOT, "flow", level + ".cfg.tcl")).read()
    block = re.search(r"^if \{.*DGM_OUTLINE.*\} \{\n(.*?)^\}", text, re.M | re.S)
    if block:
        outline = re.search(r'DGM_OUTLINE\)\s+eq\s+"(\w+)"', block.group(0)).group(1)
        if os.environ.get("DGM_OUTLINE") != outline:
            text = text[:block.start()] + text[block.end():]
    for name, braced, plain in re.findall(r"^\s*set\s+(\w+)\s+(?:\{([^}]*)\}|(\S+))", text, re.M):
        settings[name] = " ".join(braced.split()) if braced else plain
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not os.path.exists(path):
            continue
        text = open(path).read()
        for name, body in re.findall(r"MACRO\s+(\S+)(.*?)END\s+\1", text, re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[name] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    components = {}
    section = re.search(r"COMPONENTS \d+ ;(.*?)END COMPONENTS", text, re.S).group(1)
    for name, master, x, y, orient in re.findall(
            r"-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section, re.S):
        components[name.replace("\\", "")] = (master, float(x) / units, float(y) / units, orient)
    pins = {}
    section = re.search(r"PINS \d+ ;(.*?)END PINS", text, re.S).group(1)
    for entry in section.split(";"):
        name = re.search(r"-\s+(\S+)", entry)
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
        if name and place and "+ USE SIGNAL" in entry or (name and place and "USE" not in entry):
            pins[name.group(1).replace("\\", "")] = (float(place.group(1)) / units, float(place.group(2)) / units,
                                                     layer.group(1) if layer else "")
    return die, components, pins


def supply_density(path, layer, window, step):
    """Worst share of a layer's supply wires in any full window, on a 1 um raster."""
    import numpy
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    width, height = int(round(die[2] - die[0])), int(round(die[3] - die[1]))
    grid = numpy.zeros((height + 1, width + 1), dtype=bool)
    section = re.search(r"SPECIALNETS \d+ ;(.*?)END SPECIALNETS", text, re.S).group(1)
    pattern = r"(?:ROUTED|NEW) %s (\d+) \+ SHAPE \w+ \( (-?\d+) (-?\d+) \) \( (-?\d+|\*) (-?\d+|\*) \)" % layer
    for wire, x0, y0, x1, y1 in re.findall(pattern, section):
        half = float(wire) / units / 2
        x0, y0 = float(x0) / units, float(y0) / units
        x1 = x0 if x1 == "*" else float(x1) / units
        y1 = y0 if y1 == "*" else float(y1) / units
        if x0 == x1:
            shape = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
        else:
            shape = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
        grid[max(0, int(round(shape[1]))):max(0, int(round(shape[3]))),
             max(0, int(round(shape[0]))):max(0, int(round(shape[2])))] = True
    grid = grid[:height, :width]
    starts_y = sorted(set(list(range(0, height - window + 1, step)) + [height - window]))
    starts_x = sorted(set(list(range(0, width - window + 1, step)) + [width - window]))
    worst = (0.0, 0, 0)
    for y in starts_y:
        for x in starts_x:
            worst = max(worst, (grid[y:y + window, x:x + window].mean(), x, y))
    return worst


def channel_ports(count_channels):
    names = []
    for channel in range(count_channels):
        for bus, width in DATA_BUSES:
            if width == 0:
                names.append("%s[%d]" % (bus, channel))
            else:
                names += ["%s[%d]" % (bus, width * channel + bit) for bit in range(width)]
    return names


class Checker:
    def __init__(self):
        self.failures = 0

    def check(self, name, passed, detail):
        print("%s %-28s %s" % ("PASS" if passed else "FAIL", name, detail))
        if not passed:
            self.failures += 1


def edge_of(pin, die, tolerance=1.0):
    x, y = pin[0], pin[1]
    if abs(x - die[0]) < tolerance:
        return "west"
    if abs(x - die[2]) < tolerance:
        return "east"
    if abs(y - die[1]) < tolerance:
        return "south"
    if abs(y - die[3]) < tolerance:
        return "north"
    return "inside"


def box(component, sizes):
    master, x, y, orient = component
    width, height = sizes[master]
    if orient in ("N", "S", "FN", "FS"):
        return x, y, x + width, y + height
    return x, y, x + height, y + width


def check_io_registers(checker, build, settings, components, pins, data, channels):
    """Each data pin's i/o register lies in the south strip near its pin, in pin order."""
    path = os.path.join(build, "io_registers.txt")
    if not os.path.exists(path):
        checker.check("i/o registers", False, "no i/o register list")
        return
    registers = {}
    for line in open(path):
        port, register = line.split()[:2]
        registers[port] = register
    per_partition = channels // int(settings["partition_count"])
    strip = float(settings["south_strip"])
    far, outside, wrong_group, misordered = [], [], [], []
    previous = {}
    for port in data:
        register = registers.get(port)
        component = components.get(register) if register else None
        if component is None or port not in pins:
            far.append(port)
            continue
        channel = int(re.search(r"\[(\d+)\]", port).group(1))
        for bus, width in DATA_BUSES:
            if port.startswith(bus + "[") and width:
                channel //= width
        group = channel // per_partition
        if not register.startswith("gen_io[%d]." % group):
            wrong_group.append(register)
        x, y = component[1], component[2]
        if y + 3.78 > strip + 0.01:
            outside.append(register)
        if abs(x - pins[port][0]) > 60.0:
            far.append(register)
        if group in previous and x < previous[group] - 0.01:
            misordered.append(register)
        previous[group] = x
    checker.check("i/o registers in strip", not outside and len(registers) >= len(data),
                  "%d of %d registers above the south strip (%.2f um)%s" % (
                      len(outside), len(data), strip, (": " + outside[0]) if outside else ""))
    checker.check("i/o registers by pins", not far and not wrong_group,
                  "%d registers over 60 um from their pin, %d in another partition's group%s" % (
                      len(far), len(wrong_group), (": " + (far + wrong_group)[0]) if far or wrong_group else ""))
    checker.check("i/o register order", not misordered,
                  "west to east in pin order, %d out of order%s" % (
                      len(misordered), (": " + misordered[0]) if misordered else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["dgm_part", "dgm_top"])
    parser.add_argument("--def", dest="def_path")
    parser.add_argument("--build")
    args = parser.parse_args()
    build = args.build or os.path.join(ROOT, "build", args.level)
    def_path = args.def_path or os.path.join(build, "4_place.def")
    settings = read_settings(args.level)
    checker = Checker()

    lefs = [PDK + "/sg13g2_stdcell/lef/sg13g2_stdcell.lef"]
    lefs += [PDK + "/sg13g2_sram/lef/%s.lef" % master for master in settings["macro_masters"].split()]
    lefs.append(os.path.join(os.path.dirname(build), "dgm_part", "views", "dgm_part.lef"))
    sizes = read_lef_sizes(lefs)
    die, components, pins = read_def(def_path)
    die_width, die_height = die[2] - die[0], die[3] - die[1]
    macros = {name: c for name, c in components.items() if c[0] in sizes and sizes[c[0]][1] > 20}

    # outline and utilization
    missing = sorted({c[0] for c in components.values() if c[0] not in sizes})
    checker.check("cell sizes", not missing, "masters without a LEF size: %s" % (missing[:5] or "none"))
    used = sum(sizes[c[0]][0] * sizes[c[0]][1] for c in components.values()
               if c[0] in sizes and "fill" not in c[0])
    utilization = 100.0 * used / (die_width * die_height)
    if args.level == "dgm_part":
        checker.check("utilization", 55.0 <= utilization <= 70.0, "%.1f%% (band 55 to 70)" % utilization)
        aspect = die_height / die_width
        checker.check("aspect ratio", 1.4 <= aspect <= 1.6, "%.3f height over width (1.5 planned)" % aspect)
    else:
        checker.check("utilization", utilization <= 92.0, "%.1f%%, partitions counted whole (at most 92)" % utilization)
        aspect = die_width / die_height
        area = die_width * die_height / 1e6
        # The partitions' row sets the width, and the north strip needs the
        # rest of the area (the floorplan document derives 2.2:1), so the band
        # reaches below the 2.5:1 asked for.
        checker.check("aspect ratio", 2.0 <= aspect <= 2.7, "%.3f width over height (about 2.5 asked)" % aspect)
        checker.check("die area", area <= 7.0, "%.3f mm2 (at most 7)" % area)

    # macros
    by_master = {}
    for name, component in sorted(macros.items()):
        by_master.setdefault(component[0], []).append((name, component))
    orient_name = {"N": "R0", "FS": "MX", "FN": "MY", "S": "R180"}
    if args.level == "dgm_part":
        expected = [(settings["gain_master"], ["MX"], "south"), (settings["history_master"], ["R0", "MX"], "middle"),
                    (settings["coef_master"], ["R0"], "north")]
        for master, orients, place in expected:
            found = by_master.get(master, [])
            checker.check("macro count " + master[12:22], len(found) == len(orients), "%d placed" % len(found))
            for (name, component), orient in zip(found, orients):
                x0, y0, x1, y1 = box(component, sizes)
                actual = orient_name.get(component[3], component[3])
                flush_east = abs(x1 - die[2]) < 0.5
                if place == "south":
                    flush = abs(y0 - die[1]) < 0.5
                elif place == "north":
                    flush = abs(y1 - die[3]) < 0.5
                else:
                    flush = True
                checker.check("macro " + name[:24], actual == orient and flush_east and flush,
                              "%s at (%.2f, %.2f), %s expected, flush %s" % (actual, x0, y0, orient, place))
        history = [box(c, sizes) for _, c in by_master.get(settings["history_master"], [])]
        if len(history) == 2:
            history.sort(key=lambda b: b[1])
            gap = history[1][1] - history[0][3]
            checker.check("history one row apart", abs(gap - 3.78) < 0.01,
                          "channel 0 top %.2f, channel 1 bottom %.2f, gap %.2f" % (history[0][3], history[1][1], gap))
    else:
        partitions = sorted(((n, c) for n, c in components.items() if c[0] == "dgm_part"), key=lambda item: item[0])
        checker.check("partition count", len(partitions) == 4, "%d placed" % len(partitions))
        boxes = [box(c, sizes) for _, c in partitions]
        checker.check("partitions west to east", [b[0] for b in boxes] == sorted(b[0] for b in boxes),
                      " ".join(n for n, _ in partitions))
        checker.check("partition orientation", all(c[3] == "N" for _, c in partitions),
                      " ".join(orient_name.get(c[3], c[3]) for _, c in partitions))
        widths = [boxes[i + 1][0] - boxes[i][2] for i in range(len(boxes) - 1)]
        # the gap west of column_partition, where one is set, is the column
        column = int(settings["column_partition"]) - 1 if "column_partition" in settings else -1
        plain = [w for i, w in enumerate(widths) if i != column]
        checker.check("channel widths", all(0 <= w <= 40.0 for w in plain),
                      " ".join("%.2f" % w for w in widths) + " um (plain channels at most 40)")
        if column >= 0:
            x0, x1 = boxes[column][2], boxes[column + 1][0]
            bands = 7
            band_height = (boxes[0][3] - boxes[0][1]) / bands
            used_bands = [0.0] * bands
            for name, component in components.items():
                if component[0] not in sizes or component[0] == "dgm_part" or "fill" in component[0]:
                    continue
                cx0, cy0, cx1, cy1 = box(component, sizes)
                if cx0 >= x0 and cx1 <= x1 and boxes[0][1] <= cy0 < boxes[0][3]:
                    band = min(bands - 1, int((cy0 - boxes[0][1]) / band_height))
                    used_bands[band] += (cx1 - cx0) * (cy1 - cy0)
            shares = [used / ((x1 - x0) * band_height) for used in used_bands]
            checker.check("column holds logic", x1 - x0 > 40.0 and min(shares) >= 0.3,
                          "%.2f um wide, cell area by %.0f um band from the foot %s (each at least 30%%)" % (
                              x1 - x0, band_height, " ".join("%.0f%%" % (100 * share) for share in shares)))
        margins = [boxes[0][0] - die[0], die[2] - boxes[-1][2]]
        checker.check("side margins", all(0 <= w <= 40.0 for w in margins),
                      "west %.2f, east %.2f um (plain channels, at most 40)" % tuple(margins))
        # the channels and margins hold no cell but the reset and clock trunks'
        in_channels = []
        trunk_prefixes = ("reset_trunk_", "clk_trunk_")
        trunk = [name for name in components if name.startswith(trunk_prefixes)]
        clock_trunk = [name for name in trunk if name.startswith("clk_trunk_")]
        clock_in_channel = set()
        for name, component in components.items():
            if component in [c for _, c in partitions] or component[0] not in sizes:
                continue
            cx0, cy0, cx1, cy1 = box(component, sizes)
            columns = list(zip([(die[0], 0, die[0], 0)] + boxes, boxes + [(die[2], 0, die[2], 0)]))
            for index, (left, right) in enumerate(columns):
                if cx0 < right[0] and cx1 > left[2] and cy0 < boxes[0][3] and cy1 > boxes[0][1]:
                    if not name.startswith(trunk_prefixes):
                        if index != column + 1:
                            in_channels.append(name)
                    elif name in clock_trunk:
                        clock_in_channel.add(name)
        # the clock trunk's root and last buffer stand in the strips, its mux copy beside the last
        clock_buffers = [name for name in clock_trunk if re.match(r"clk_trunk_\d+$", name)]
        checker.check("clock trunk", len(clock_buffers) >= 3 and len(clock_in_channel) == len(clock_buffers) - 2,
                      "%d of %d clock trunk buffers in a channel" % (len(clock_in_channel), len(clock_buffers)))
        checker.check("channels", trunk and clock_trunk and not in_channels,
                      "%d reset and %d clock trunk cells, %d other cells in the channels%s" % (
                          len(trunk) - len(clock_trunk), len(clock_trunk), len(in_channels),
                          (": " + in_channels[0]) if in_channels else ""))
        density, x, y = supply_density(def_path, "TopMetal2", 200, 100)
        checker.check("TopMetal2 density", density <= 0.70,
                      "%.1f%% in the densest 200 um window, at (%d, %d) (at most 70)" % (100 * density, x, y))
        for master in (settings["seed_master"], settings["trace_master"]):
            for name, component in by_master.get(master, []):
                x0, y0, x1, y1 = box(component, sizes)
                actual = orient_name.get(component[3], component[3])
                checker.check("macro " + name[:24], actual == "R0" and abs(y1 - die[3]) < 0.5,
                              "%s at (%.2f, %.2f), R0 at the north edge, pins facing the logic, expected" % (actual, x0, y0))

    # keep-outs: the routing gap at every macro pin edge holds no cell
    gap = float(settings["pin_gap"])
    intruders = []
    for name, component in macros.items():
        if component[0] == "dgm_part":
            continue
        x0, y0, x1, y1 = box(component, sizes)
        if component[3] == "FS":
            strip = (x0, y1, x1, y1 + gap - 0.01)
        else:
            strip = (x0, y0 - gap + 0.01, x1, y0)
        for other, cell in components.items():
            if other in macros or cell[0] not in sizes:
                continue
            cx0, cy0, cx1, cy1 = box(cell, sizes)
            if cx0 < strip[2] and cx1 > strip[0] and cy0 < strip[3] and cy1 > strip[1]:
                intruders.append(other)
    checker.check("pin-edge keep-outs", not intruders,
                  "%d cells in the routing gaps%s" % (len(intruders), (": " + intruders[0]) if intruders else ""))

    # pins
    channels = len([p for p in pins if p.startswith("adc_hg_valid[")])
    data = channel_ports(channels)
    edge = "west" if args.level == "dgm_part" else "south"
    misplaced = [p for p in data if p not in pins or edge_of(pins[p], die) != edge]
    checker.check("data pin edge", channels > 0 and not misplaced,
                  "%d data pins, %d off the %s edge" % (len(data), len(misplaced), edge))
    key = 1 if edge == "west" else 0
    positions = [pins[p][key] for p in data if p in pins]
    in_order = all(a < b for a, b in zip(positions, positions[1:]))
    checker.check("data pin order", in_order and len(positions) == len(data),
                  "channel order, LSB first, from the %s" % ("south" if edge == "west" else "west"))
    if args.level == "dgm_top":
        check_io_registers(checker, build, settings, components, pins, data, channels)
    north = [p for p in pins if p.startswith(NORTH_PREFIXES) or p.split("[")[0] in NORTH_SINGLES]
    off_north = [p for p in north if edge_of(pins[p], die) != "north"]
    checker.check("north pins", north and not off_north,
                  "%d pins, %d off the north edge%s" % (len(north), len(off_north),
                                                         (": " + off_north[0]) if off_north else ""))

    # routing layers
    expected_layers = "Metal2-Metal5" if args.level == "dgm_part" else "Metal2-TopMetal1"
    checker.check("routing layers", settings.get("signal_layers") == expected_layers,
                  "signal layers %s (%s expected)" % (settings.get("signal_layers"), expected_layers))

    # narrowest column
    if args.level == "dgm_part":
        column = os.path.join(build, "column.txt")
        if os.path.exists(column):
            words = open(column).read().split()
            use = float(words[words.index("use") + 1])
            checker.check("narrowest column", use <= float(settings["column_track_limit"]),
                          "%.1f%% of the Metal2 and Metal4 tracks" % (100 * use))
        else:
            checker.check("narrowest column", False, "no column report")

    # scan chains
    chain_path = os.path.join(build, "chains.json")
    if os.path.exists(chain_path):
        chains = json.load(open(chain_path))["chains"]
        lengths = [chain["length"] for chain in chains]
        checker.check("chain count", len(chains) == int(settings["scan_chains"]), "%d chains" % len(chains))
        spread = (max(lengths) - min(lengths)) / max(lengths) if lengths else 1.0
        checker.check("chain balance", spread <= 0.02,
                      "lengths %d to %d, spread %.2f%% (at most 2)" % (min(lengths), max(lengths), 100 * spread))
        broken = []
        for chain in chains:
            elements = chain["elements"]
            for index, element in enumerate(elements):
                if element.startswith("cell:") and ".stage1" in element:
                    name = element.replace("\\", "")
                    prefix, rest = name.split(".stage1", 1)
                    bit = re.match(r"\[\d+\]", rest)
                    following = elements[index + 1].replace("\\", "") if index + 1 < len(elements) else ""
                    if not following.startswith(prefix + ".") or (bit and bit.group(0) not in following):
                        broken.append(name[5:])
        checker.check("synchronizer pairs", not broken,
                      "%d first stages not followed by their second stage%s" % (
                          len(broken), (": " + broken[0]) if broken else ""))
        if args.level == "dgm_part":
            ends = all(chain["elements"][-1].startswith("lockup:") for chain in chains)
            checker.check("lockup at segment ends", ends, "every partition segment ends in a lockup latch")
        else:
            ends = all(chain["elements"][-1].startswith("cell:") for chain in chains)
            checker.check("chain ends on a register", ends, "every chain ends on a rising-edge register")
    else:
        checker.check("chain count", False, "no chain file")

    print("%d failed" % checker.failures)
    return 1 if checker.failures else 0


if __name__ == "__main__":
    sys.exit(main())
