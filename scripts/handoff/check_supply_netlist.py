#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import Netlist, NetlistError, plain, read_lef_pins, read_lef_supply_pins


def def_supply_ports(path):
    """Supply ports of the layout and their use."""
    ports = {}
    for line in Path(path).read_text().splitlines():
        found = re.match(r"\s*-\s+(\S+)\s+\+\s+NET\s+\S+.*\+\s+USE\s+(POWER|GROUND)", line)
        if found:
            ports[plain(found.group(1))] = found.group(2)
        if line.startswith("END PINS"):
            break
    return ports


def main():
    parser = argparse.ArgumentParser(description="netlist with supply pins against the one without")
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", type=Path, required=True, help="netlist without supply pins")
    parser.add_argument("--supply-netlist", type=Path, required=True)
    parser.add_argument("--def", dest="def_file", type=Path, required=True, help="layout, for the use of each supply port")
    parser.add_argument("--lef", type=Path, nargs="+", action="extend", required=True)
    args = parser.parse_args()
    name = f"supply netlist {args.level}"

    errors = []
    try:
        for path in [args.netlist, args.supply_netlist, args.def_file] + args.lef:
            if not path.is_file():
                raise FileNotFoundError(f"missing {path}")
        lef_pins = read_lef_pins(args.lef)
        supply_pins = read_lef_supply_pins(args.lef)
        plain = Netlist(args.netlist, args.level, lef_pins)
        supplied = Netlist(args.supply_netlist, args.level, lef_pins)
        supply_ports = def_supply_ports(args.def_file)
    except (OSError, NetlistError) as error:
        print(f"{name}: FAIL ({error})")
        return 1

    if not supply_ports:
        errors.append(f"{args.def_file} has no supply port")
    for port in sorted(set(supply_ports) - set(supplied.ports)):
        errors.append(f"supply port {port} is missing from the supply netlist")
    for cell in sorted(set(plain.cells) ^ set(supplied.cells)):
        errors.append(f"cell {cell} is in only one of the netlists")

    unconnected = 0
    for cell, (master, pins) in supplied.cells.items():
        if cell not in plain.cells:
            continue
        if plain.master(cell) != master:
            errors.append(f"cell {cell} is {plain.master(cell)} in one netlist, {master} in the other")
        supplies = supply_pins.get(master, {})
        for pin, use in supplies.items():
            net = supplied.pin_net(cell, pin)
            if net is None or supply_ports.get(net) != use:
                unconnected += 1
                if unconnected <= 20:
                    errors.append(f"{use.lower()} pin {pin} of {cell} ({master}) is on {net or 'nothing'}")
        for pin, bit in plain.cells[cell][1].items():
            if pin in supplies:
                continue
            if pin not in pins or supplied.net(pins[pin]) != plain.net(bit):
                errors.append(f"pin {pin} of {cell} is on {plain.net(bit)} in one netlist, "
                              f"{supplied.pin_net(cell, pin)} in the other")
    if unconnected > 20:
        errors.append(f"{unconnected} supply pins off their supply in all")

    for error in errors[:40]:
        print(error)
    detail = (f"{len(supplied.cells)} cells, supply ports {' '.join(sorted(supply_ports))}, "
              f"{len(errors)} faults")
    print(f"{name}: {'PASS' if not errors else 'FAIL'} ({detail})")
    return 0 if not errors else 1


if __name__ == "__main__":
    sys.exit(main())
