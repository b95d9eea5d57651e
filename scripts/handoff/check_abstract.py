#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def def_pins(path):
    """Pins of a DEF: use and shapes by layer, and the die size in microns."""
    pins = {}
    size = None
    scale = 1000.0
    current = None
    section = False
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            scale = float(words[3])
        elif words[:1] == ["DIEAREA"]:
            numbers = [int(value) for value in re.findall(r"-?\d+", line)]
            size = ((numbers[2] - numbers[0]) / scale, (numbers[3] - numbers[1]) / scale)
        elif words[:1] == ["PINS"]:
            section = True
        elif words[:2] == ["END", "PINS"]:
            break
        elif section and words[:1] == ["-"]:
            current = words[1].replace("\\", "")
            found = re.search(r"\+ USE (\w+)", line)
            pins[current] = {"use": found.group(1) if found else "SIGNAL", "layers": Counter()}
        elif section and current and "LAYER" in words:
            pins[current]["layers"][words[words.index("LAYER") + 1]] += 1
        elif section and current and "USE" in words:
            pins[current]["use"] = words[words.index("USE") + 1]
    return pins, size


def lef_macro(path, name):
    """Pins, obstruction layers and size of one macro of a LEF."""
    pins = {}
    obstruction = Counter()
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
            pins[pin] = {"use": "SIGNAL", "layers": Counter()}
        elif words[0] == "USE" and pin:
            pins[pin]["use"] = words[1]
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
            if in_port and pin:
                pins[pin]["layers"][layer] += 1
            elif in_obstruction:
                obstruction[layer] += 1
    return pins, obstruction, size


def main():
    parser = argparse.ArgumentParser(description="abstract against the layout it was written from")
    parser.add_argument("--level", required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True)
    parser.add_argument("--lef", type=Path, required=True)
    parser.add_argument("--supply-layer", help="the only layer of the supply pins")
    parser.add_argument("--supply-count", type=int, help="shapes of each supply pin")
    args = parser.parse_args()
    name = f"abstract {args.level}"

    errors = []
    for path in (args.def_file, args.lef):
        if not path.is_file():
            print(f"{name}: FAIL (missing {path})")
            return 1
    layout_pins, die = def_pins(args.def_file)
    pins, obstruction, size = lef_macro(args.lef, args.level)
    if not pins:
        errors.append(f"no macro {args.level} or no pins in {args.lef}")
    if size is None or die is None or abs(size[0] - die[0]) > 0.01 or abs(size[1] - die[1]) > 0.01:
        errors.append(f"size {size} in the abstract, die {die} in the layout")
    for pin in sorted(set(layout_pins) - set(pins)):
        errors.append(f"pin {pin} of the layout is missing from the abstract")
    for pin in sorted(set(pins) - set(layout_pins)):
        errors.append(f"pin {pin} of the abstract is not in the layout")

    # supply pins keep every shape of the layout, on the same layers
    supplies = []
    for pin, layout in sorted(layout_pins.items()):
        if pin not in pins:
            continue
        if pins[pin]["use"] != layout["use"]:
            errors.append(f"pin {pin}: use {pins[pin]['use']} in the abstract, {layout['use']} in the layout")
        if layout["use"] in ("POWER", "GROUND"):
            supplies.append(pin)
            if pins[pin]["layers"] != layout["layers"]:
                errors.append(f"supply pin {pin}: shapes {dict(pins[pin]['layers'])} in the abstract, "
                              f"{dict(layout['layers'])} in the layout")
            other = {layer: count for layer, count in pins[pin]["layers"].items() if layer != args.supply_layer}
            if args.supply_layer and other:
                errors.append(f"supply pin {pin} has shapes off {args.supply_layer}: {other}")
            count = pins[pin]["layers"][args.supply_layer]
            if args.supply_count is not None and count != args.supply_count:
                errors.append(f"supply pin {pin} has {count} shapes on {args.supply_layer}, not {args.supply_count}")
        elif not pins[pin]["layers"]:
            errors.append(f"pin {pin} has no shape in the abstract")
    if not supplies:
        errors.append("the layout has no supply pin")
    if not obstruction:
        errors.append("the abstract has no obstruction")

    for error in errors[:40]:
        print(error)
    supply_text = "; ".join(f"{pin} " + " ".join(f"{count} on {layer}" for layer, count in sorted(pins[pin]["layers"].items()))
                            for pin in supplies if pin in pins)
    detail = (f"{len(pins)} pins, supply {supply_text}, obstructions on "
              f"{' '.join(sorted(obstruction))}, {len(errors)} faults")
    print(f"{name}: {'PASS' if not errors else 'FAIL'} ({detail})")
    return 0 if not errors else 1


if __name__ == "__main__":
    sys.exit(main())
