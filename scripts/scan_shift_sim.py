#!/usr/bin/env python3
# the netlist helpers here also serve bist_sim.py and tests/netlist/run_xcheck.py

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref"
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
SIMULATOR = ROOT / "tools" / "xcheck.sh"
LEVELS = ("dgm_part", "dgm_top")
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
CHAINS = 16
MACROS = (
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
)
MACRO_CORES = (
    "RM_IHPSG13_1P_core_behavioral_bm_bist.v",
    "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
)

# layout stages that leave a netlist, newest first
LAYOUT_STAGES = ("final", "7_eco", "6_route", "5_cts", "4_place")

# physical cells that carry no logic
PHYSICAL_CELLS = "sg13g2_fill_* sg13g2_decap_* sg13g2_antennanp"


class CheckError(Exception):
    pass


def finish(name, passed, detail):
    print(f"{name}: {'PASS' if passed else 'FAIL'} ({detail})")
    return 0 if passed else 1


def port_name_clashes(def_file):
    """Ports whose net has another name while a net of the port's name
    remains: a Verilog netlist joins the two."""
    pins = {}
    nets = set()
    section = None
    with open(def_file) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("PINS", "NETS") or words[:2] in (["END", "PINS"], ["END", "NETS"]):
                section = words[0] if words[0] != "END" else None
                continue
            if section == "PINS" and words[0] == "-" and len(words) > 4 and words[2:4] == ["+", "NET"]:
                pins[words[1].replace("\\", "")] = words[4].replace("\\", "")
            elif section == "NETS" and words[0] == "-":
                nets.add(words[1].replace("\\", ""))
    return sorted(pin for pin, net in pins.items() if net != pin and pin in nets)


def def_to_verilog(level, def_file, build, out):
    """Write the Verilog netlist of a placed or routed DEF."""
    lefs = [PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_stdcell.lef"]
    lefs += [KIT / "sg13g2_sram" / "lef" / f"{macro}.lef" for macro in MACROS]
    if level == "dgm_top":
        lefs.append(build / "dgm_part" / "views" / "dgm_part.lef")
    for lef in lefs:
        if not lef.is_file():
            raise CheckError(f"missing {lef}, needed to read {def_file}")
    script = out.with_suffix(".tcl")
    lines = [f"read_lef {lef}" for lef in lefs]
    lines.append(f"read_def {def_file}")
    lines.append(f"write_verilog -remove_cells {{{PHYSICAL_CELLS}}} {out}")
    script.write_text("\n".join(lines) + "\n")
    log = out.with_suffix(".log")
    with open(log, "w") as handle:
        result = subprocess.run(["openroad", "-threads", "1", "-no_splash", "-exit", str(script)],
                                stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0 or not out.is_file():
        raise CheckError(f"could not write a netlist from {def_file}, see {log}")


def strip_block_parameters(source, out):
    """The top's synthesis passes CHANNELS to the black-boxed partition,
    whose netlist has no parameters left."""
    text = source.read_text()
    text = re.sub(r"^(\s*dgm_part)\s+#\((?:[^()]|\([^()]*\))*\)", r"\1", text, flags=re.M)
    out.write_text(text)


def level_netlist(level, build, work, stage=None, allow_synth=False):
    """Netlist of one level and the stage it comes from: the given stage, or
    else the newest layout stage, or else synthesis where that is allowed."""
    folder = build / level
    stages = [stage] if stage else list(LAYOUT_STAGES)
    if allow_synth and not stage:
        stages.append("1_synth")
    for name in stages:
        verilog = folder / f"{name}.v"
        def_file = folder / f"{name}.def"
        out = work / f"{level}_{name}.v"
        if verilog.is_file():
            strip_block_parameters(verilog, out)
            return out, name
        if name != "1_synth" and def_file.is_file():
            for port in port_name_clashes(def_file):
                print(f"{level}: port {port} is not on the net named {port}, which a Verilog netlist "
                      f"joins to the port ({def_file})")
            if not out.is_file() or out.stat().st_mtime < def_file.stat().st_mtime:
                def_to_verilog(level, def_file, build, out)
            return out, name
    raise CheckError(f"no netlist of {level} at stage {' or '.join(stages)} in {folder}")


def design_netlists(build, work, top_level="dgm_top", stage=None, allow_synth=False):
    """Netlists of the hierarchy under top_level: the top and its partition."""
    levels = ["dgm_part"] if top_level == "dgm_part" else ["dgm_part", "dgm_top"]
    found = {}
    for level in levels:
        found[level] = level_netlist(level, build, work, stage, allow_synth)
    return found


def cell_models():
    models = [KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
              KIT / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v"]
    models += [KIT / "sg13g2_sram" / "verilog" / core for core in MACRO_CORES]
    return models


def macro_models(replaced=None):
    """The kit's SRAM models; replaced maps a macro to a model of its own."""
    replaced = replaced or {}
    return [replaced.get(macro, KIT / "sg13g2_sram" / "verilog" / f"{macro}.v") for macro in MACROS]


def write_filelist(path, files, defines=()):
    missing = [str(name) for name in files if not Path(name).is_file()]
    if missing:
        raise CheckError("missing " + ", ".join(missing))
    lines = ["+define+FUNCTIONAL"] + [f"+define+{name}" for name in defines]
    lines += [str(name) for name in files]
    path.write_text("\n".join(lines) + "\n")


def simulate(filelist, top, seed, log, plusargs=()):
    """Run the four-state simulator; the run's own output goes to log."""
    command = [str(SIMULATOR), str(filelist), top, str(seed)] + list(plusargs)
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT)
    return result.returncode, log.read_text(errors="replace")


def read_chains(build, level):
    """Chain definitions of a level, as written by the scan stitching."""
    path = build / level / "chains.json"
    if not path.is_file():
        raise CheckError(f"missing chain definitions {path}")
    data = json.loads(path.read_text())
    if data.get("level") != level:
        raise CheckError(f"{path} is for {data.get('level')}, not {level}")
    chains = {chain["index"]: chain for chain in data["chains"]}
    if sorted(chains) != list(range(CHAINS)):
        raise CheckError(f"{path} has chains {sorted(chains)}, not 0 to {CHAINS - 1}")
    return chains


def chain_lengths(build, top_level):
    """Shift cycles of every chain: one per scan register, none per lockup
    latch, and a partition segment as long as that partition's own chain."""
    part = read_chains(build, "dgm_part")
    part_lengths = {}
    for index, chain in part.items():
        cells = [item for item in chain["elements"] if item.startswith("cell:")]
        if len(cells) != chain["length"]:
            raise CheckError(f"dgm_part chain {index}: {len(cells)} cells listed, length {chain['length']}")
        part_lengths[index] = len(cells)
    if top_level == "dgm_part":
        return part_lengths
    lengths = {}
    for index, chain in read_chains(build, "dgm_top").items():
        total = 0
        blocks = []
        for item in chain["elements"]:
            kind, _, name = item.partition(":")
            if kind == "cell":
                total += 1
            elif kind == "block":
                instance, _, length = name.rpartition(":")
                if int(length) != part_lengths[index]:
                    raise CheckError(f"dgm_top chain {index} takes {length} cells in {instance}, "
                                     f"but the partition's chain {index} has {part_lengths[index]}")
                total += int(length)
                blocks.append(instance)
            elif kind != "lockup":
                raise CheckError(f"dgm_top chain {index}: unknown element {item}")
        if blocks != list(PARTITIONS):
            raise CheckError(f"dgm_top chain {index} passes {blocks}, not {list(PARTITIONS)}")
        lengths[index] = total
    return lengths


def verilog_name(def_name):
    """Instance name as write_verilog prints it."""
    name = def_name.replace("\\", "")
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return "\\" + name + " "


def cut_scan_input(netlist, instance, out):
    """Copy of a netlist with the scan input of one register tied low."""
    text = netlist.read_text()
    head = re.search(r"^\s*\w+\s+" + re.escape(verilog_name(instance)) + r"\s*\(", text, flags=re.M)
    if not head:
        raise CheckError(f"register {instance} not found in {netlist}")
    end = text.index(");", head.end())
    body = text[head.end():end]
    cut, count = re.subn(r"\.SCD\((?:[^()]|\([^()]*\))*\)", ".SCD(1'b0)", body)
    if count != 1:
        raise CheckError(f"register {instance} has no scan input")
    out.write_text(text[:head.end()] + cut + text[end:])


def main():
    parser = argparse.ArgumentParser(description="scan shift simulation through every chain")
    parser.add_argument("--level", choices=LEVELS, default="dgm_top",
                        help="dgm_top runs the whole hierarchy, dgm_part one partition alone")
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "netcheck" / "scan_shift")
    parser.add_argument("--stage", help="layout stage of the netlists, for example 4_place; default the newest")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="tie low the scan input of a register halfway along this chain, in a copy")
    args = parser.parse_args()
    name = f"scan shift {args.level}"

    try:
        args.work.mkdir(parents=True, exist_ok=True)
        lengths = chain_lengths(args.build, args.level)
        netlists = design_netlists(args.build, args.work, args.level, args.stage)
        files = {level: path for level, (path, _) in netlists.items()}
        if args.cut is not None:
            own = [item[5:] for item in read_chains(args.build, args.level)[args.cut]["elements"]
                   if item.startswith("cell:")]
            victim = own[len(own) // 2]
            cut_copy = args.work / f"{args.level}_cut_{args.cut}.v"
            cut_scan_input(files[args.level], victim, cut_copy)
            files[args.level] = cut_copy
            print(f"scan input of {victim} (chain {args.cut}) tied low in {cut_copy}")
        for level, (path, stage) in netlists.items():
            print(f"{level}: {stage} netlist {files[level]}")
        print("chain lengths: " + " ".join(str(lengths[i]) for i in range(CHAINS)))

        filelist = args.work / "files.f"
        defines = ["SCAN_PART"] if args.level == "dgm_part" else []
        write_filelist(filelist, cell_models() + macro_models() + list(files.values())
                       + [ROOT / "tests" / "netlist" / "tb_scan_shift.sv"], defines)
        plusargs = ["+lengths=" + ",".join(str(lengths[i]) for i in range(CHAINS))]
        code, output = simulate(filelist, "tb_scan_shift", args.seed, args.work / "sim.log", plusargs)
    except CheckError as error:
        return finish(name, False, str(error))

    for line in output.splitlines():
        if line.startswith("chain ") or "error" in line.lower():
            print(line)
    passed = code == 0 and "BENCH PASS" in output and "BENCH FAIL" not in output
    good = sum(1 for line in output.splitlines() if line.startswith("chain ") and line.endswith("shifts"))
    return finish(name, passed, f"{good} of {CHAINS} chains shift, log {args.work / 'sim.log'}")


if __name__ == "__main__":
    sys.exit(main())
