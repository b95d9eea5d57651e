#!/usr/bin/env python3
"""Merge the partition's timing views of the two test_mode states into one."""

import argparse
import re
import sys

PIN_START = re.compile(r'^\s*pin\("([^"]+)"\)\s*\{\s*$')
TIMING_START = re.compile(r'^\s*timing\(\)\s*\{\s*$')
TEMPLATE_START = re.compile(r'^\s*lu_table_template\((\w+)\)\s*\{\s*$')
TEMPLATE_USE = re.compile(r'\((template_\w+)\)')
NUMBER = re.compile(r'-?\d+(?:\.\d*)?(?:[eE][-+]?\d+)?')


class ViewError(Exception):
    pass


def block_end(lines, start, path):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise ViewError(f"{path}: group from line {start + 1} is not closed")


def read_view(path):
    with open(path) as file:
        lines = file.read().split("\n")
    if not any(line.startswith("library (") for line in lines):
        raise ViewError(f"{path}: no library group")
    cells = [line for line in lines if re.match(r'^\s*cell\s*\(', line)]
    if len(cells) != 1:
        raise ViewError(f"{path}: {len(cells)} cells, one expected")
    templates = {}
    pins = {}
    index = 0
    while index < len(lines):
        line = lines[index]
        template = TEMPLATE_START.match(line)
        pin = PIN_START.match(line)
        if template:
            end = block_end(lines, index, path)
            templates[template.group(1)] = (index, end)
            index = end + 1
            continue
        if pin:
            end = block_end(lines, index, path)
            groups = []
            inner = index + 1
            while inner < end:
                if TIMING_START.match(lines[inner]):
                    group_end = block_end(lines, inner, path)
                    groups.append((inner, group_end))
                    inner = group_end + 1
                else:
                    inner += 1
            if pin.group(1) in pins:
                raise ViewError(f"{path}: pin {pin.group(1)} twice")
            pins[pin.group(1)] = {"start": index, "end": end, "groups": groups}
            index = end + 1
            continue
        index += 1
    if not pins:
        raise ViewError(f"{path}: no pins")
    return lines, templates, pins


def group_key(lines, span, templates):
    """A group's text with each table template written out, numbers rounded to 1 ps."""
    words = []
    for line in lines[span[0]:span[1] + 1]:
        line = line.strip()
        for name in TEMPLATE_USE.findall(line):
            if name not in templates:
                raise ViewError(f"table template {name} is not defined")
            start, end = templates[name]
            line = line.replace(name, " ".join(item.strip() for item in lines[start + 1:end]))
        words.append(NUMBER.sub(lambda match: f"{float(match.group()):.3f}", line))
    return "\n".join(words)


def conditioned(lines, span, condition, rename):
    """The group's lines with a when condition after its related pin."""
    text = []
    for line in lines[span[0]:span[1] + 1]:
        text.append(TEMPLATE_USE.sub(lambda match: f"({rename.get(match.group(1), match.group(1))})", line))
        if line.strip().startswith("related_pin"):
            indent = line[:len(line) - len(line.lstrip())]
            text.append(f'{indent}when : "{condition}";')
    if not any(line.strip().startswith("when :") for line in text):
        raise ViewError(f"timing group at line {span[0] + 1} has no related pin")
    return text


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--off", required=True, help="view written with test_mode at 0")
    parser.add_argument("--on", required=True, help="view written with test_mode at 1")
    parser.add_argument("--pin", default="test_mode")
    parser.add_argument("--clock", default="clk_sample")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    off_lines, off_templates, off_pins = read_view(args.off)
    on_lines, on_templates, on_pins = read_view(args.on)
    if set(off_pins) != set(on_pins):
        different = sorted(set(off_pins) ^ set(on_pins))
        raise ViewError(f"the views differ in pins: {' '.join(different[:5])}")
    if args.pin not in off_pins:
        raise ViewError(f"no pin {args.pin} in {args.off}")

    rename = {name: f"{args.pin}_{name}" for name in on_templates}

    # Pins whose arcs are the same in both states keep them as they are. The
    # clock pin keeps the functional pulse width, period and tree arcs.
    replaced = {}
    changed = []
    for name, off_pin in off_pins.items():
        on_pin = on_pins[name]
        off_keys = sorted(group_key(off_lines, span, off_templates) for span in off_pin["groups"])
        on_keys = sorted(group_key(on_lines, span, on_templates) for span in on_pin["groups"])
        if off_keys == on_keys or name == args.clock:
            continue
        text = []
        for span in off_pin["groups"]:
            text.extend(conditioned(off_lines, span, f"!{args.pin}", {}))
        for span in on_pin["groups"]:
            text.extend(conditioned(on_lines, span, args.pin, rename))
        replaced[name] = text
        changed.append(name)

    # the on view's templates that those arcs use, under names of their own
    used = {name for text in replaced.values() for line in text for name in re.findall(r'\((\w+)\)', line)}
    added = []
    for name, (start, end) in on_templates.items():
        if rename[name] in used:
            added.append(on_lines[start].replace(f"({name})", f"({rename[name]})"))
            added.extend(on_lines[start + 1:end + 1])

    if not off_templates:
        raise ViewError(f"{args.off}: no table templates")
    last_template = max(end for start, end in off_templates.values())
    merged = []
    skip_until = -1
    for index, line in enumerate(off_lines):
        if index <= skip_until:
            continue
        pin = PIN_START.match(line)
        if pin and pin.group(1) in replaced:
            entry = off_pins[pin.group(1)]
            first = entry["groups"][0][0] if entry["groups"] else entry["end"]
            merged.extend(off_lines[index:first])
            merged.extend(replaced[pin.group(1)])
            merged.append(off_lines[entry["end"]])
            skip_until = entry["end"]
            continue
        merged.append(line)
        if index == last_template:
            merged.extend(added)

    with open(args.out, "w") as out:
        out.write("\n".join(merged))
    print(f"view merge: {len(changed)} pins conditioned on {args.pin}: {' '.join(changed)}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ViewError, OSError) as error:
        print(f"view merge: FAIL ({error})")
        sys.exit(1)
