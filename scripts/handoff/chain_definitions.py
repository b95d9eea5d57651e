#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, inverted_input, plain, read_lef_pins, read_liberty_functions

MAX_STEPS = 100000


class ChainError(Exception):
    pass


def negated(expression):
    text = expression.replace(" ", "")
    return text.startswith("!") or text.endswith("'")


def read_def_locations(path):
    """Placement of every component, in microns."""
    locations = {}
    scale = 1000.0
    section = False
    pending = ""
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if words[:2] == ["UNITS", "DISTANCE"]:
            scale = float(words[3])
        elif words[:1] == ["COMPONENTS"]:
            section = True
        elif words[:2] == ["END", "COMPONENTS"]:
            break
        elif section:
            pending += " " + line
            if not line.rstrip().endswith(";"):
                continue
            found = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", pending)
            if found:
                locations[plain(found.group(1))] = (int(found.group(2)) / scale, int(found.group(3)) / scale)
            pending = ""
    return locations


class Tracer:
    def __init__(self, netlist, liberty, blocks, scan_outputs):
        self.netlist = netlist
        self.scan_outputs = scan_outputs
        self.liberty = liberty
        self.blocks = blocks
        self.kinds = {}

    def kind(self, master):
        """register, latch, clock gate, buffer, block or other, with the
        pins that matter."""
        if master in self.kinds:
            return self.kinds[master]
        pins = self.netlist.lef_pins.get(master, {})
        cell = self.liberty.get(master)
        result = ("other",)
        if master in self.blocks:
            result = ("block",)
        elif cell and cell["clock_gate"]:
            outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
            result = ("clock gate", cell["gate_clock_pin"], outputs)
        elif cell and cell["clocked_on"] and "SCD" in pins and "SCE" in pins:
            clock_pin = re.sub(r"[!'()\s]", "", cell["clocked_on"])
            result = ("register", clock_pin, negated(cell["clocked_on"]))
        elif cell and cell["enable"] and "D" in pins:
            enable_pin = re.sub(r"[!'()\s]", "", cell["enable"])
            result = ("latch", enable_pin, negated(cell["enable"]))
        elif cell:
            inputs = [pin for pin, direction in pins.items() if direction == "INPUT"]
            outputs = [pin for pin, direction in pins.items() if direction == "OUTPUT"]
            if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in cell["functions"]:
                single = inverted_input(cell["functions"][outputs[0]])
                if single and single[0] == inputs[0]:
                    result = ("buffer", inputs[0], outputs[0], single[1])
        self.kinds[master] = result
        return result

    def output_nets(self, cell):
        master, pins = self.netlist.cells[cell]
        directions = self.netlist.lef_pins[master]
        return [self.netlist.net(net) for pin, net in pins.items() if directions.get(pin) == "OUTPUT"]

    def clock_of_net(self, net):
        """Root of a clock net, through buffers, inverters and clock gates:
        (root, inverted, gates)."""
        inverted = False
        gates = []
        for _ in range(256):
            ports = [port for port in self.netlist.port_of_net.get(net, []) if self.netlist.ports[port] == "input"]
            if ports:
                return ports[0], inverted, gates
            driver = self.netlist.drivers.get(net)
            if driver is None:
                return f"undriven net {net}", inverted, gates
            cell, pin = driver
            kind = self.kind(self.netlist.master(cell))
            if kind[0] == "buffer":
                net = self.netlist.pin_net(cell, kind[1])
                inverted ^= kind[3]
            elif kind[0] == "clock gate" and kind[1]:
                gates.append(cell)
                net = self.netlist.pin_net(cell, kind[1])
            else:
                return f"{cell}/{pin}", inverted, gates
        raise ChainError(f"clock net {net} not traced to a root")

    def clock_sources(self, root):
        """Ports behind a clock root: the root itself, or every input of
        the cell (a clock mux) at the root."""
        description = self.describe_root(root)
        if description["kind"] != "cell":
            return {root}
        return {source.lstrip("!") for source in description["inputs"].values()}

    def describe_root(self, root, depth=0):
        """A port, or a cell (a clock mux) with the roots of its inputs."""
        if "/" not in root or root.startswith("undriven"):
            return {"kind": "port" if "/" not in root else "undriven"}
        cell, _, _ = root.rpartition("/")
        if cell not in self.netlist.cells:
            return {"kind": "inside a block"}
        master, pins = self.netlist.cells[cell]
        directions = self.netlist.lef_pins[master]
        inputs = {}
        for pin, net in sorted(pins.items()):
            if directions.get(pin) == "INPUT" and depth < 4:
                source, inverted, _ = self.clock_of_net(self.netlist.net(net))
                inputs[pin] = ("!" if inverted else "") + source
        return {"kind": "cell", "cell": master, "inputs": inputs}

    def scan_sinks(self, nets):
        """Chain elements reached from nets through buffers and inverters:
        scan inputs of registers, data inputs of latches, scan inputs of
        blocks and scan output ports."""
        sinks = []
        stack = [(net, False) for net in nets]
        seen = set()
        while stack:
            net, inverted = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.netlist.port_of_net.get(net, []):
                if port in self.scan_outputs:
                    sinks.append(("port", port, None, inverted))
            for cell, pin in self.netlist.loads.get(net, []):
                kind = self.kind(self.netlist.master(cell))
                if kind[0] == "register" and pin == "SCD":
                    sinks.append(("register", cell, pin, inverted))
                elif kind[0] == "latch" and pin == "D":
                    sinks.append(("lockup", cell, pin, inverted))
                elif kind[0] == "block" and pin.startswith("scan_in"):
                    sinks.append(("block", cell, pin, inverted))
                elif kind[0] == "buffer" and pin == kind[1]:
                    stack.append((self.netlist.pin_net(cell, kind[2]), inverted ^ kind[3]))
        return sinks


def bit_index(pin):
    found = re.search(r"\[(\d+)\]$", pin)
    return int(found.group(1)) if found else 0


def trace_chain(tracer, index, scan_in, scan_out, locations):
    """Elements of one chain in shift order, from the netlist alone."""
    netlist = tracer.netlist
    if scan_in not in netlist.ports:
        raise ChainError(f"chain {index}: no port {scan_in}")
    nets = [netlist.net(scan_in)]
    elements = []
    inverted = False
    for _ in range(MAX_STEPS):
        sinks = tracer.scan_sinks(nets)
        if len(sinks) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in sinks) or "nothing"
            after = elements[-1]["name"] if elements else scan_in
            raise ChainError(f"chain {index}: after {after} the scan path reaches {names}")
        kind, name, pin, flipped = sinks[0]
        inverted ^= flipped
        if kind == "port":
            if name != scan_out:
                raise ChainError(f"chain {index} ends at {name}, not {scan_out}")
            return elements
        master = netlist.master(name)
        element = {"kind": kind, "name": name, "cell": master}
        if kind == "block":
            element = {"kind": "block", "name": name, "cell": master, "chain": bit_index(pin)}
            nets = [netlist.pin_net(name, f"scan_out[{bit_index(pin)}]")]
        else:
            clock_pin = tracer.kind(master)[1]
            root, clock_inverted, gates = tracer.clock_of_net(netlist.pin_net(name, clock_pin))
            element["clock"] = root
            if kind == "register":
                element["edge"] = "fall" if tracer.kind(master)[2] ^ clock_inverted else "rise"
            else:
                element["transparent"] = "low" if tracer.kind(master)[2] ^ clock_inverted else "high"
            if gates:
                element["gated_by"] = gates[0]
            nets = tracer.output_nets(name)
        if inverted:
            element["inverted"] = True
        if name in locations:
            element["x"], element["y"] = locations[name]
        elements.append(element)
    raise ChainError(f"chain {index} runs past {MAX_STEPS} elements")


def expand_block(tracer, element, definitions):
    """A block's own chain, its names under the instance and its clocks
    traced on through the instance's pins."""
    instance = element["name"]
    chain = next((item for item in definitions["chains"] if item["index"] == element["chain"]), None)
    if chain is None:
        raise ChainError(f"{instance}: its definitions have no chain {element['chain']}")
    if (chain["scan_in"], chain["scan_out"]) != (f"scan_in[{element['chain']}]", f"scan_out[{element['chain']}]"):
        raise ChainError(f"{instance}: its chain {element['chain']} runs from {chain['scan_in']} to "
                         f"{chain['scan_out']}, not between the pins the netlist uses")
    expanded = []
    for inner in chain["elements"]:
        item = dict(inner)
        item["name"] = f"{instance}/{inner['name']}"
        item.pop("x", None)
        item.pop("y", None)
        if "clock" in inner:
            root = inner["clock"]
            if definitions["clocks"].get(root, {}).get("kind") == "port":
                outer, inverted, gates = tracer.clock_of_net(tracer.netlist.pin_net(instance, root))
                item["clock"] = outer
                if inverted and "edge" in item:
                    item["edge"] = {"rise": "fall", "fall": "rise"}[item["edge"]]
                if inverted and "transparent" in item:
                    item["transparent"] = {"low": "high", "high": "low"}[item["transparent"]]
            else:
                item["clock"] = f"{instance}/{root}"
        if "gated_by" in item:
            item["gated_by"] = f"{instance}/{item['gated_by']}"
        item.pop("crossing", None)
        item["block"] = instance
        expanded.append(item)
    return expanded


def mark_crossings(index, elements, scan_out, exit_lockup, tracer, errors):
    """Name the crossing each lockup latch serves, and report crossings
    without one. Elements of a block carry its instance name; a change of
    instance is a partition boundary."""
    def boundary(before, after):
        if before.get("block") == after.get("block"):
            return None
        if before.get("block") is None:
            return f"partition boundary into {after['block']}"
        if after.get("block") is None:
            return f"partition boundary out of {before['block']}"
        return f"partition boundary from {before['block']} to {after['block']}"

    def clock_change(before, after):
        if "clock" not in before or "clock" not in after or before["clock"] == after["clock"]:
            return None
        same = tracer.clock_sources(before["clock"]) == tracer.clock_sources(after["clock"])
        return f"clock {'tree' if same else 'domain'} {before['clock']} to {after['clock']}"

    for position, element in enumerate(elements):
        before = elements[position - 1] if position > 0 else None
        after = elements[position + 1] if position + 1 < len(elements) else None
        if element["kind"] == "lockup":
            crossings = []
            if after is None:
                if exit_lockup:
                    crossings.append(f"partition boundary at {scan_out}")
                elif element.get("block"):
                    crossings.append(f"partition boundary out of {element['block']}")
            else:
                crossings.append(boundary(element, after))
            if before is not None and after is not None:
                crossings.append(clock_change(before, after))
            crossings = [item for item in crossings if item]
            if not crossings:
                errors.append(f"chain {index}: lockup latch {element['name']} serves no crossing")
            if before is not None and before.get("clock") not in (None, element["clock"]):
                errors.append(f"chain {index}: lockup latch {element['name']} is on {element['clock']}, "
                              f"not on {before['clock']} of the register before it")
            element["crossing"] = "; ".join(crossings)
            continue
        if before is None or before["kind"] == "lockup":
            continue
        for crossing in (boundary(before, element), clock_change(before, element)):
            if crossing:
                errors.append(f"chain {index}: {crossing} between {before['name']} and {element['name']} "
                              f"without a lockup latch")
    if exit_lockup and (not elements or elements[-1]["kind"] != "lockup"):
        errors.append(f"chain {index}: {scan_out} leaves the partition without a lockup latch")


def compare_stitched(index, elements, stitched, errors):
    """The traced chain against the one that the scan stitching wrote."""
    written = []
    for item in stitched["elements"]:
        kind, _, name = item.partition(":")
        if kind == "block":
            name = name.rpartition(":")[0]
        written.append((kind if kind != "cell" else "register", plain(name)))
    traced = [(element["kind"], element["name"]) for element in elements]
    if traced != written:
        for position, (left, right) in enumerate(zip(traced, written)):
            if left != right:
                errors.append(f"chain {index}: element {position} is {left[0]} {left[1]} in the netlist, "
                              f"{right[0]} {right[1]} in the stitching's list")
                break
        else:
            errors.append(f"chain {index}: {len(traced)} elements in the netlist, {len(written)} in the stitching's list")


def main():
    parser = argparse.ArgumentParser(description="scan chain definitions from the final netlist")
    parser.add_argument("--level", required=True)
    parser.add_argument("--chains", type=Path, required=True, help="chain list written by the scan stitching")
    parser.add_argument("--netlist", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, help="placement, for register locations")
    parser.add_argument("--lef", type=Path, nargs="+", action="extend", required=True)
    parser.add_argument("--liberty", type=Path, nargs="+", action="extend", required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MASTER=DEFINITIONS",
                        help="a hard block and its own chain definitions, expanded in place")
    parser.add_argument("--exit-lockup", action="store_true",
                        help="every chain leaves the level through a lockup latch")
    parser.add_argument("--out", type=Path, required=True)
    args = parser.parse_args()
    name = f"chain definitions {args.level}"

    errors = []
    try:
        for path in [args.chains, args.netlist] + args.lef + args.liberty + ([args.def_file] if args.def_file else []):
            if not path.is_file():
                raise ChainError(f"missing {path}")
        blocks = {}
        for item in args.block:
            master, _, path = item.partition("=")
            blocks[master] = json.loads(Path(path).read_text())
            if blocks[master].get("level") != master:
                raise ChainError(f"{path} is for {blocks[master].get('level')}, not {master}")
        stitched = json.loads(args.chains.read_text())
        if stitched.get("level") != args.level:
            raise ChainError(f"{args.chains} is for {stitched.get('level')}, not {args.level}")
        netlist = Netlist(args.netlist, args.level, read_lef_pins(args.lef))
        scan_outputs = {chain["scan_out"] for chain in stitched["chains"]}
        for kind, listed in (("scan_in", {chain["scan_in"] for chain in stitched["chains"]}), ("scan_out", scan_outputs)):
            ports = {port for port in netlist.ports if re.fullmatch(rf"{kind}(\[\d+\])?", port)}
            for port in sorted(ports ^ listed):
                errors.append(f"{kind} {port} is {'not a port of the netlist' if port in listed else 'on no chain'}")
        tracer = Tracer(netlist, read_liberty_functions(args.liberty), blocks, scan_outputs)
        locations = read_def_locations(args.def_file) if args.def_file else {}

        chains = []
        roots = set()
        for chain in sorted(stitched["chains"], key=lambda item: item["index"]):
            index = chain["index"]
            try:
                elements = trace_chain(tracer, index, chain["scan_in"], chain["scan_out"], locations)
            except ChainError as error:
                errors.append(str(error))
                continue
            compare_stitched(index, elements, chain, errors)
            flat = []
            for element in elements:
                if element["kind"] == "block":
                    if element["cell"] not in blocks:
                        raise ChainError(f"no chain definitions given for block {element['cell']}")
                    flat += expand_block(tracer, element, blocks[element["cell"]])
                else:
                    flat.append(element)
            mark_crossings(index, flat, chain["scan_out"], args.exit_lockup, tracer, errors)
            for element in flat:
                if "clock" in element:
                    roots.add(element["clock"])
            length = sum(1 for element in flat if element["kind"] == "register")
            if length != chain["length"]:
                errors.append(f"chain {index}: {length} registers traced, length {chain['length']} in {args.chains}")
            chains.append({"index": index, "scan_in": chain["scan_in"], "scan_out": chain["scan_out"],
                           "length": length, "elements": flat})
    except (ChainError, NetlistError, OSError, ValueError, KeyError) as error:
        errors.append(str(error))
        chains = []
        roots = set()

    clocks = {root: tracer.describe_root(root) for root in sorted(roots)} if chains else {}
    sources = [path.name for path in [args.chains, args.netlist, args.def_file] if path]
    lines = ["{",
             '  "generated": ' + json.dumps("by scripts/handoff/chain_definitions.py from " + ", ".join(sources)) + ",",
             f'  "level": {json.dumps(args.level)},',
             '  "clocks": ' + json.dumps(clocks) + ",",
             '  "chains": [']
    for position, chain in enumerate(chains):
        head = {key: chain[key] for key in ("index", "scan_in", "scan_out", "length")}
        lines.append("    " + json.dumps(head)[:-1] + ', "elements": [')
        lines.append(",\n".join("      " + json.dumps(element) for element in chain["elements"]))
        lines.append("    ]}" + ("," if position + 1 < len(chains) else ""))
    lines += ["  ]", "}"]
    args.out.parent.mkdir(parents=True, exist_ok=True)
    args.out.write_text("\n".join(lines) + "\n")

    for chain in chains:
        lockups = [element for element in chain["elements"] if element["kind"] == "lockup"]
        print(f"chain {chain['index']:2d} {chain['scan_in']} -> {chain['scan_out']}: {chain['length']} registers, "
              f"{len(lockups)} lockup latches ({'; '.join(dict.fromkeys(item['crossing'] for item in lockups))})")
    for error in errors:
        print(error)
    lengths = [chain["length"] for chain in chains]
    detail = f"{len(chains)} chains traced, lengths {min(lengths)} to {max(lengths)}" if lengths else "no chain traced"
    print(f"{name}: {'PASS' if not errors else 'FAIL'} ({detail}, {len(errors)} faults, {args.out})")
    return 0 if not errors else 1


if __name__ == "__main__":
    sys.exit(main())
