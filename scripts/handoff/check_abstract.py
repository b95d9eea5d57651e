#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}
WIRE_WORDS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW", "SHIELD"}
NUMBER = re.compile(r"-?\d+")


def placed(box, origin, orientation):
    """A pin's box moved to its placement."""
    turn = ORIENTATIONS.get(orientation, ORIENTATIONS["N"])
    (x0, y0), (x1, y1) = turn(box[0], box[1]), turn(box[2], box[3])
    return (min(x0, x1) + origin[0], min(y0, y1) + origin[1], max(x0, x1) + origin[0], max(y0, y1) + origin[1])


def statements(lines, section):
    """The statements of one DEF section, each as one string."""
    inside = False
    pending = []
    for line in lines:
        words = line.split()
        if words[:1] == [section]:
            inside = True
            continue
        if words[:2] == ["END", section]:
            return
        if not inside:
            continue
        pending.append(line)
        if line.rstrip().endswith(";"):
            yield " ".join(pending)
            pending = []


def read_def(path):
    """Pins with their use and boxes, the die, and the shapes of the wiring
    by layer: special wires as drawn, signal wires as centre lines."""
    lines = Path(path).read_text().splitlines()
    scale = 1000
    die = None
    for line in lines:
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            scale = int(float(words[3]))
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(value) for value in NUMBER.findall(line)]
            die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            break

    pins = {}
    for text in statements(lines, "PINS"):
        name = text.split()[1].replace("\\", "")
        use = re.search(r"\+ USE (\w+)", text)
        pin = {"use": use.group(1) if use else "SIGNAL", "boxes": []}
        pending = []
        for part in re.split(r"(?=\+ )", text):
            words = part.split()
            if words[:2] == ["+", "LAYER"] or words[:2] == ["+", "POLYGON"]:
                numbers = [int(value) for value in NUMBER.findall(part[part.index("("):])]
                pending.append((words[2], (min(numbers[0::2]), min(numbers[1::2]),
                                           max(numbers[0::2]), max(numbers[1::2]))))
            elif words[:2] in (["+", "FIXED"], ["+", "PLACED"], ["+", "COVER"]):
                numbers = [int(value) for value in NUMBER.findall(part)]
                orientation = words[-1] if words[-1] in ORIENTATIONS else "N"
                pin["boxes"] += [(layer, placed(box, numbers[:2], orientation)) for layer, box in pending]
                pending = []
        pins[name] = pin

    shapes = defaultdict(list)
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for text in statements(lines, section):
            tokens = re.findall(r"\(|\)|[^\s()]+", text)
            layer = None
            width = 0
            last = None
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token in WIRE_WORDS and index + 1 < len(tokens) and tokens[index + 1] not in ("+", "("):
                    layer = tokens[index + 1]
                    index += 2
                    width = 0
                    last = None
                    if special and index < len(tokens) and NUMBER.fullmatch(tokens[index]):
                        width = int(tokens[index])
                        index += 1
                    continue
                if token in ("RECT", "POLYGON") and special and tokens[index - 1] == "+":
                    following = tokens[index + 2:]
                    stop = next((position for position, word in enumerate(following) if word in ("+", "NEW", ";")),
                                len(following))
                    numbers = [int(value) for value in following[:stop] if NUMBER.fullmatch(value)]
                    if numbers:
                        shapes[tokens[index + 1]].append((min(numbers[0::2]), min(numbers[1::2]),
                                                          max(numbers[0::2]), max(numbers[1::2])))
                    index += 2 + stop
                    layer = None
                    continue
                if token == "RECT" and layer and last:
                    numbers = [int(value) for value in tokens[index + 2:index + 6]]
                    shapes[layer].append((last[0] + numbers[0], last[1] + numbers[1],
                                          last[0] + numbers[2], last[1] + numbers[3]))
                    index += 7
                    continue
                if token == "VIRTUAL" and layer:
                    last = None
                    index += 1
                    continue
                if token == "(" and layer:
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    index = close + 1
                    if len(values) < 2:
                        continue
                    x = last[0] if values[0] == "*" and last else int(values[0])
                    y = last[1] if values[1] == "*" and last else int(values[1])
                    if last is not None:
                        half = width // 2
                        if y == last[1]:
                            shapes[layer].append((min(x, last[0]), y - half, max(x, last[0]), y + half))
                        else:
                            shapes[layer].append((x - half, min(y, last[1]), x + half, max(y, last[1])))
                    last = (x, y)
                    continue
                if token == "+" and tokens[index + 1:index + 2] not in (["SHAPE"], ["MASK"], ["STYLE"]):
                    layer = None
                index += 1
    return pins, die, scale, shapes


def lef_macro(path, name):
    """Pins with their use and boxes, obstruction boxes by layer and the
    size of one macro of a LEF, in microns."""
    pins = {}
    obstruction = defaultdict(list)
    size = None
    inside = False
    pin = None
    in_port = False
    in_obstruction = False
    layer = None
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if not words:
            continue
        if words[:2] == ["MACRO", name]:
            inside = True
            continue
        if not inside:
            continue
        if words[:2] == ["END", name]:
            break
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1].replace("\\", "")
            pins[pin] = {"use": "SIGNAL", "boxes": []}
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1].rstrip(";")
        elif words[0] == "PORT":
            in_port = True
            layer = None
        elif words[0] == "OBS":
            in_obstruction = True
            layer = None
        elif words[0] == "END":
            if in_port:
                in_port = False
            elif in_obstruction:
                in_obstruction = False
            elif pin and words[1:2] == [pin]:
                pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] in ("RECT", "POLYGON") and layer:
            numbers = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
            box = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            if in_port and pin:
                pins[pin]["boxes"].append((layer, box))
            elif in_obstruction:
                obstruction[layer].append(box)
    return pins, obstruction, size


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def contains(outer, inner):
    return outer[0] <= inner[0] and outer[1] <= inner[1] and inner[2] <= outer[2] and inner[3] <= outer[3]


def uncovered(shape, covers):
    """Parts of a shape (a box, or a line where it has no width) that no
    cover reaches."""
    if any(contains(cover, shape) for cover in covers):
        return []
    pieces = [shape]
    for cover in covers:
        left = []
        for x0, y0, x1, y1 in pieces:
            cx0, cy0, cx1, cy1 = cover
            if cx0 > x1 or cx1 < x0 or cy0 > y1 or cy1 < y0 or (cx0 == x1 and x0 < x1) or (cx1 == x0 and x0 < x1) \
                    or (cy0 == y1 and y0 < y1) or (cy1 == y0 and y0 < y1):
                left.append((x0, y0, x1, y1))
                continue
            if cy0 > y0:
                left.append((x0, y0, x1, cy0))
            if cy1 < y1:
                left.append((x0, cy1, x1, y1))
            low, high = max(y0, cy0), min(y1, cy1)
            if cx0 > x0:
                left.append((x0, low, cx0, high))
            if cx1 < x1:
                left.append((cx1, low, x1, high))
        pieces = left
        if not pieces:
            break
    return pieces


def read_liberty(path):
    """Library name, nominal corner, cells and the pins of each."""
    text = Path(path).read_text()
    library = re.search(r"^\s*library\s*\(\s*\"?([\w$]+)", text, re.M)
    corner = tuple(re.search(rf"nom_{key}\s*:\s*(-?[\d.]+)", text).group(1) if re.search(rf"nom_{key}\s*:", text)
                   else None for key in ("voltage", "temperature"))
    cells = defaultdict(set)
    cell = None
    for line in text.splitlines():
        found = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
        if found:
            cell = found.group(1)
            continue
        found = re.match(r"\s*(?:pg_)?pin\s*\(\s*\"?([^\"\s)]+)\"?\s*\)", line)
        if found and cell:
            cells[cell].add(found.group(1).replace("\\", ""))
    return library.group(1) if library else None, corner, cells


def main():
    parser = argparse.ArgumentParser(description="abstract and timing views against the layout they were written from")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--liberty", type=Path, nargs="*", default=[], help="timing views, one a corner")
    parser.add_argument("--supply-layer", help="the only layer of the supply pins")
    parser.add_argument("--supply-count", type=int, help="shapes of each supply pin")
    parser.add_argument("--supply-edge", choices=["north", "south", "east", "west"],
                        help="edge from which the chip reaches every supply pin on its own layer")
    args = parser.parse_args()
    name = f"abstract {args.level}"

    errors = []
    for path in [args.def_file, args.lef] + args.liberty:
        if not path.is_file():
            print(f"{name}: FAIL (missing {path})")
            return 1
    layout_pins, die, scale, layout_shapes = read_def(args.def_file)
    pins, obstruction_microns, size = lef_macro(args.lef, args.level)

    def to_units(box):
        return tuple(round(value * scale) for value in box)

    for pin in pins.values():
        pin["boxes"] = [(layer, to_units(box)) for layer, box in pin["boxes"]]
    obstruction = {layer: [to_units(box) for box in boxes] for layer, boxes in obstruction_microns.items()}

    if not pins:
        errors.append(f"no macro {args.level} or no pins in {args.lef}")
    if size is None or die is None or to_units((0, 0) + size) != (0, 0, die[2] - die[0], die[3] - die[1]):
        errors.append(f"size {size} in the abstract, die {die} in the layout")
    for pin in sorted(set(layout_pins) - set(pins)):
        errors.append(f"pin {pin} of the layout is missing from the abstract")
    for pin in sorted(set(pins) - set(layout_pins)):
        errors.append(f"pin {pin} of the abstract is not in the layout")

    # supply pins keep every shape of the layout, and only those
    supplies = []
    for pin, layout in sorted(layout_pins.items()):
        if pin not in pins:
            continue
        if pins[pin]["use"] != layout["use"]:
            errors.append(f"pin {pin}: use {pins[pin]['use']} in the abstract, {layout['use']} in the layout")
        if layout["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            abstract_boxes = Counter(pins[pin]["boxes"])
            layout_boxes = Counter(layout["boxes"])
            for layer, box in sorted((abstract_boxes - layout_boxes).elements()):
                errors.append(f"supply pin {pin}: shape {box} on {layer} in the abstract is not in the layout")
            for layer, box in sorted((layout_boxes - abstract_boxes).elements()):
                errors.append(f"supply pin {pin}: shape {box} on {layer} of the layout is missing from the abstract")
            layers = Counter(layer for layer, _ in pins[pin]["boxes"])
            other = {layer: count for layer, count in layers.items() if layer != args.supply_layer}
            if args.supply_layer and other:
                errors.append(f"supply pin {pin} has shapes off {args.supply_layer}: {other}")
            count = layers[args.supply_layer]
            if args.supply_count is not None and count != args.supply_count:
                errors.append(f"supply pin {pin} has {count} shapes on {args.supply_layer}, not {args.supply_count}")
        elif not pins[pin]["boxes"]:
            errors.append(f"pin {pin} has no shape in the abstract")
    if not supplies:
        errors.append("the layout has no supply pin")

    # obstructions cover the wiring and reach no further than it
    if not obstruction:
        errors.append("the abstract has no obstruction")
    pin_boxes = defaultdict(list)
    for pin in pins.values():
        for layer, box in pin["boxes"]:
            pin_boxes[layer].append(box)
    for layer in sorted(set(layout_shapes) | set(obstruction)):
        shapes = layout_shapes.get(layer, [])
        covers = obstruction.get(layer, []) + pin_boxes.get(layer, [])
        if not shapes:
            errors.append(f"obstruction on {layer}, where the layout has no wiring")
            continue
        open_shapes = [piece for shape in shapes for piece in uncovered(shape, covers)]
        if open_shapes:
            errors.append(f"{len(open_shapes)} parts of the wiring on {layer} lie outside the abstract's "
                          f"obstruction and pins, the first at {open_shapes[0]}")
        extent = (min([die[0]] + [shape[0] for shape in shapes]), min([die[1]] + [shape[1] for shape in shapes]),
                  max([die[2]] + [shape[2] for shape in shapes]), max([die[3]] + [shape[3] for shape in shapes]))
        outside = [box for box in obstruction.get(layer, []) if not contains(extent, box)]
        if outside:
            errors.append(f"{len(outside)} obstructions on {layer} reach past the layout, the first {outside[0]}")

    # supply pins stay open on their own layer
    for pin in supplies:
        covered = [(layer, box) for layer, box in pins[pin]["boxes"]
                   if any(overlaps(box, other) for other in obstruction.get(layer, []))]
        if covered:
            errors.append(f"supply pin {pin}: {len(covered)} shapes lie under an obstruction, "
                          f"the first {covered[0][1]} on {covered[0][0]}")

    # the chip reaches each supply pin from the edge, on the pin's layer
    if args.supply_edge:
        for pin in supplies:
            for layer, box in pins[pin]["boxes"]:
                x0, y0, x1, y1 = box
                column = {"north": (x0, y1, x1, die[3]), "south": (x0, die[1], x1, y0),
                          "east": (x1, y0, die[2], y1), "west": (die[0], y0, x0, y1)}[args.supply_edge]
                blocked = [f"obstruction {other}" for other in obstruction.get(layer, []) if overlaps(column, other)]
                blocked += [f"pin {other}" for other in pins if other != pin and
                            any(shape_layer == layer and overlaps(column, shape)
                                for shape_layer, shape in pins[other]["boxes"])]
                if blocked:
                    errors.append(f"supply pin {pin} at {box} on {layer} is shut in from the {args.supply_edge} "
                                  f"edge by {', '.join(sorted(set(blocked))[:3])}")

    # timing views: the same pins, one corner each
    corners = {}
    for path in args.liberty:
        library, corner, cells = read_liberty(path)
        if set(cells) != {args.level}:
            errors.append(f"{path.name}: cells {sorted(cells) or 'none'}, not {args.level}")
            continue
        for pin in sorted(set(pins) - cells[args.level])[:5]:
            errors.append(f"{path.name}: pin {pin} of the abstract is missing")
        for pin in sorted(cells[args.level] - set(pins))[:5]:
            errors.append(f"{path.name}: pin {pin} is not in the abstract")
        if None in corner or corner in corners.values():
            errors.append(f"{path.name}: corner {corner} is missing or the same as another view's")
        corners[path.name] = corner

    for error in errors[:40]:
        print(error)
    if len(errors) > 40:
        print(f"... {len(errors) - 40} more")
    supply_text = "; ".join(f"{pin} " + " ".join(f"{count} on {layer}" for layer, count in
                                                 sorted(Counter(layer for layer, _ in pins[pin]["boxes"]).items()))
                            for pin in supplies if pin in pins)
    obstruction_text = " ".join(f"{layer} ({len(boxes)})" for layer, boxes in sorted(obstruction.items()))
    corner_text = ", ".join(f"{voltage} V {temperature} C" for voltage, temperature in corners.values())
    detail = (f"{len(pins)} pins, supply {supply_text}, obstructions on {obstruction_text}"
              + (f", taps reached from the {args.supply_edge} edge" if args.supply_edge else "")
              + (f", Liberty at {corner_text}" if corners else "") + f", {len(errors)} faults")
    print(f"{name}: {'PASS' if not errors else 'FAIL'} ({detail})")
    return 0 if not errors else 1


if __name__ == "__main__":
    sys.exit(main())
