#!/usr/bin/env python3
"""Join the top's and the partition's SPEF into one SPEF of the flat design."""

import argparse
import re
import sys

SECTIONS = ("*CONN", "*CAP", "*RES")


class SpefError(Exception):
    pass


def read_spef(path):
    header = []
    names = {}
    ports = []
    nets = []
    with open(path) as file:
        lines = file.read().split("\n")
    at = 0
    while at < len(lines) and not lines[at].startswith("*NAME_MAP"):
        header.append(lines[at])
        at += 1
    at += 1
    while at < len(lines) and not lines[at].startswith("*PORTS") and not lines[at].startswith("*D_NET"):
        line = lines[at].strip()
        at += 1
        if not line:
            continue
        match = re.fullmatch(r"\*(\d+)\s+(\S+)", line)
        if not match:
            raise SpefError(f"{path}: unparsed name map line '{line}'")
        names[int(match.group(1))] = match.group(2)
    if at < len(lines) and lines[at].startswith("*PORTS"):
        at += 1
        while at < len(lines) and not lines[at].startswith("*D_NET"):
            if lines[at].strip():
                ports.append(lines[at])
            at += 1
    net = None
    section = None
    for line in lines[at:]:
        words = line.split()
        if not words:
            continue
        if words[0] == "*D_NET":
            if net is not None:
                raise SpefError(f"{path}: net {net['name']} has no *END")
            net = {"name": words[1], "total": float(words[2]), "*CONN": [], "*CAP": [], "*RES": []}
            section = None
        elif words[0] == "*END":
            if net is None:
                raise SpefError(f"{path}: *END outside a net")
            nets.append(net)
            net = None
        elif words[0] in SECTIONS:
            section = words[0]
        elif net is not None and section is not None:
            net[section].append(words)
        else:
            raise SpefError(f"{path}: unparsed line '{line}'")
    if net is not None:
        raise SpefError(f"{path}: file ends inside net {net['name']}")
    return header, names, ports, nets


def net_index(name):
    match = re.fullmatch(r"\*(\d+)", name)
    if not match:
        raise SpefError(f"net name {name} is not from the name map")
    return int(match.group(1))


def conn_port(words):
    return words[1] if words[0] == "*P" else None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True, help="top SPEF")
    parser.add_argument("--part", required=True, help="partition SPEF")
    parser.add_argument("--instances", required=True, nargs="+", help="partition instances")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    top_header, top_names, top_ports, top_nets = read_spef(args.top)
    _, part_names, _, part_nets = read_spef(args.part)

    # partition nets by the pin they reach
    port_nets = {}
    for net in part_nets:
        ports = [conn_port(words) for words in net["*CONN"] if words[0] == "*P"]
        if len(ports) > 1:
            raise SpefError(f"partition net {net['name']} reaches pins {' '.join(ports)}")
        if ports:
            port_nets[ports[0]] = net

    instance_index = {}
    for index, name in top_names.items():
        if name in args.instances:
            instance_index[index] = name
    missing = set(args.instances) - set(instance_index.values())
    if missing:
        raise SpefError(f"instances {' '.join(sorted(missing))} not in the top's name map")

    top_size = max(top_names) + 1
    part_size = max(part_names) + 1
    offsets = {name: top_size + rank * part_size for rank, name in enumerate(args.instances)}

    # each partition pin becomes an inner node of the joined net
    joints = {}
    for net in top_nets:
        for words in net["*CONN"]:
            if words[0] != "*I":
                continue
            index, _, pin = words[1][1:].partition(":")
            if int(index) in instance_index:
                instance = instance_index[int(index)]
                if pin not in port_nets:
                    raise SpefError(f"pin {instance}/{pin} has no net in the partition's SPEF")
                joints[(instance, pin)] = f"{net['name']}:{900000 + len(joints)}"

    def top_node(token):
        if token.startswith("*") and ":" in token:
            index, _, pin = token[1:].partition(":")
            if int(index) in instance_index:
                return joints[(instance_index[int(index)], pin)]
        return token

    # inner nodes of a joined net take the top net's name, or the timer
    # drops their coupling caps
    joined_net = {}
    for net in top_nets:
        for words in net["*CONN"]:
            index, _, pin = words[1][1:].partition(":")
            if words[0] == "*I" and int(index) in instance_index:
                joined_net[(instance_index[int(index)], net_index(port_nets[pin]["name"]))] = net["name"]
    inner_nodes = {}

    def part_node(token, instance):
        if token.startswith("*"):
            index, colon, rest = token[1:].partition(":")
            top = joined_net.get((instance, int(index)))
            if top is not None and colon:
                key = (instance, token)
                if key not in inner_nodes:
                    inner_nodes[key] = f"{top}:{700000 + len(inner_nodes)}"
                return inner_nodes[key]
            return f"*{int(index) + offsets[instance]}{colon}{rest}"
        pin = token.split(":")[0]
        if (instance, pin) in joints:
            return joints[(instance, pin)]
        net = port_nets.get(pin)
        if net is None:
            raise SpefError(f"node {token} of {instance} is neither a pin nor in the name map")
        return f"*{net_index(net['name']) + offsets[instance]}:800000"

    def renamed(words, rename):
        if words[0] in ("*I", "*P"):
            return [words[0], rename(words[1])] + words[2:]
        return [words[0]] + [rename(word) for word in words[1:-1]] + [words[-1]]

    with open(args.out, "w") as out:
        for line in top_header:
            out.write(line + "\n")
        out.write("*NAME_MAP\n")
        for index, name in sorted(top_names.items()):
            out.write(f"*{index} {name}\n")
        for instance in args.instances:
            for index, name in sorted(part_names.items()):
                out.write(f"*{index + offsets[instance]} {instance}/{name}\n")
        out.write("\n*PORTS\n")
        for line in top_ports:
            out.write(line + "\n")
        out.write("\n")

        merged = set()
        for net in top_nets:
            conn = []
            cap = []
            res = []
            total = net["total"]
            for words in net["*CONN"]:
                index, _, pin = words[1][1:].partition(":")
                if words[0] == "*I" and int(index) in instance_index:
                    instance = instance_index[int(index)]
                    inner = port_nets[pin]
                    merged.add((instance, pin))
                    total += inner["total"]
                    for inner_words in inner["*CONN"]:
                        if inner_words[0] == "*I":
                            conn.append(renamed(inner_words, lambda token: part_node(token, instance)))
                    cap += [renamed(line, lambda token: part_node(token, instance)) for line in inner["*CAP"]]
                    res += [renamed(line, lambda token: part_node(token, instance)) for line in inner["*RES"]]
                else:
                    conn.append(words)
            cap = [renamed(line, top_node) for line in net["*CAP"]] + cap
            res = [renamed(line, top_node) for line in net["*RES"]] + res
            write_net(out, net["name"], total, conn, cap, res)

        for instance in args.instances:
            for net in part_nets:
                ports = [conn_port(words) for words in net["*CONN"] if words[0] == "*P"]
                if ports and (instance, ports[0]) in merged:
                    continue
                rename = lambda token: part_node(token, instance)
                conn = [renamed(words, rename) for words in net["*CONN"] if words[0] == "*I"]
                name = f"*{net_index(net['name']) + offsets[instance]}"
                write_net(out, name, net["total"], conn,
                          [renamed(line, rename) for line in net["*CAP"]],
                          [renamed(line, rename) for line in net["*RES"]])

    print(f"stitch_spef: {len(merged)} nets joined across {len(args.instances)} partitions, "
          f"{len(top_nets)} top nets, {len(part_nets)} nets in each partition")


def write_net(out, name, total, conn, cap, res):
    out.write(f"*D_NET {name} {total:g}\n*CONN\n")
    for words in conn:
        out.write(" ".join(words) + "\n")
    out.write("*CAP\n")
    for rank, words in enumerate(cap, 1):
        out.write(" ".join([str(rank)] + words[1:]) + "\n")
    out.write("*RES\n")
    for rank, words in enumerate(res, 1):
        out.write(" ".join([str(rank)] + words[1:]) + "\n")
    out.write("*END\n\n")


if __name__ == "__main__":
    try:
        main()
    except SpefError as error:
        print(f"stitch_spef: FAIL ({error})")
        sys.exit(1)
