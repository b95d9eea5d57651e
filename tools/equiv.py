#!/usr/bin/env python3
"""Equivalence of a level's latest netlist with its RTL."""

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
PDK = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.ref")
MACROS = [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x48_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_1P_256x16_c2_bm_bist",
]
LIBERTY = [os.path.join(PDK, "sg13g2_stdcell", "lib", "sg13g2_stdcell_slow_1p08V_125C.lib")] + [
    os.path.join(PDK, "sg13g2_sram", "lib", f"{macro}_slow_1p08V_125C.lib") for macro in MACROS
]

# thread count and time budget, pinned so that runs repeat
THREADS = 4
BUDGET_S = {"dgm_part": 1500, "dgm_top": 1500}

DESIGNS = {"dgm_part": "designs/dgm_part.json", "dgm_top": "design.json"}
BOXES = {"dgm_part": [], "dgm_top": ["dgm_part"]}
SCAN_PINS = ["scan_in"]

# Layout stages in flow order. Make stamps each stage with a hash of its
# inputs and deletes the output of a failed stage, so the last netlist is
# that of the last stage in a row whose database is not older than its stamp.
STAGES = ["4_place", "5_cts", "6_route", "7_eco", "final"]
# levels that the flow always takes to the final stage
FINISHED = ["dgm_part"]
FILL_CELLS = "sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8"


def run(command, log, cwd=None):
    with open(log, "w") as out:
        return subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd).returncode


def latest_netlist(build, level, work):
    """The netlist of the last stage that the flow finished, as Verilog."""
    level_dir = os.path.join(build, level)
    stage = None
    for name in STAGES:
        database = os.path.join(level_dir, name + ".odb")
        stamp = os.path.join(level_dir, name + ".hash")
        if not os.path.isfile(database) or not os.path.isfile(stamp):
            break
        if os.path.getmtime(database) < os.path.getmtime(stamp):
            break
        stage = name
    if stage is None:
        sys.exit(f"equiv: {level} has no finished placement in {level_dir} (missing, or older than its stamp while a run is on)")
    stage_time = os.path.getmtime(os.path.join(level_dir, stage + ".odb"))

    final_netlist = os.path.join(level_dir, "final.v")
    if stage == "final" and os.path.isfile(final_netlist) and os.path.getmtime(final_netlist) >= stage_time:
        return stage, final_netlist

    # other stages keep only a database: write its netlist without fill
    netlist = os.path.join(work, "scratch", stage + ".v")
    script = os.path.join(work, "scratch", "write_netlist.tcl")
    with open(script, "w") as tcl:
        tcl.write(f"read_db {os.path.join(level_dir, stage + '.odb')}\n")
        tcl.write(f"write_verilog -remove_cells {{{FILL_CELLS}}} {netlist}\n")
    log = os.path.join(work, "scratch", "write_netlist.log")
    if run(["laypnr", "-threads", "1", "-no_splash", "-exit", script], log) != 0:
        sys.exit(f"equiv: could not write the {stage} netlist of {level}, see {log}")
    return stage, netlist


def drop_ports(text, module, ports, as_wires):
    """Take ports off a module, leaving their nets as wires or removing them."""
    header = re.search(r"^module\s+" + module + r"\s*\((.*?)\);", text, re.S | re.M)
    if header is None:
        sys.exit(f"equiv: no module {module}")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            sys.exit(f"equiv: module {module} has no port {port}")
        names.remove(port)
    text = text[: header.start(1)] + ",\n    ".join(names) + text[header.end(1) :]
    body_start = header.start()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]
    for port in ports:
        declaration = re.compile(r"^(\s*)(?:input|output)(\s+\[[^\]]*\])?\s+" + re.escape(port) + r"\s*;\n", re.M)
        if as_wires:
            body, count = declaration.subn(lambda found: found.group(1) + "wire" + (found.group(2) or "") + " " + port + ";\n", body, 1)
        else:
            body, count = declaration.subn("", body, 1)
        if count != 1:
            sys.exit(f"equiv: no declaration of port {port} in {module}")
    return text[:body_start] + body + text[body_end:]


def open_box_pins(text, box, pins):
    """Take pins off every instance of a box."""

    def strip(found):
        instance = found.group(0)
        for pin in pins:
            instance = re.sub(r",?\s*\." + pin + r"\((\{[^}]*\}|[^()]*)\)", "", instance)
        return instance.replace("(,", "(")

    return re.sub(r"^\s*" + box + r"\s+\S+\s*\(.*?\);", strip, text, flags=re.S | re.M)


def break_gate(text):
    """Change one gate: the first two-input NAND becomes a NOR."""
    found = re.search(r"^(\s*)sg13g2_nand2_1(\s+(\S+)\s*\()", text, re.M)
    if found is None:
        sys.exit("equiv: no two-input NAND to change")
    line = text.count("\n", 0, found.start()) + 1
    print(f"equiv: {found.group(3)} at line {line} changed from sg13g2_nand2_1 to sg13g2_nor2_1")
    return text[: found.start()] + found.group(1) + "sg13g2_nor2_1" + found.group(2) + text[found.end() :]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("level", choices=sorted(DESIGNS))
    parser.add_argument("--build", default=os.path.join(ROOT, "build"))
    parser.add_argument("--netlist", help="netlist to check instead of the flow's latest")
    parser.add_argument("--break-gate", action="store_true", help="check a copy with one gate changed, which must fail")
    parser.add_argument("--budget", type=int, help="wall time budget in seconds")
    parser.add_argument("--tag", default="", help="name of the work folder, under build/equiv/LEVEL")
    args = parser.parse_args()

    # eqcheck refuses a path through a symbolic link
    build = os.path.realpath(args.build)
    work = os.path.join(build, "equiv", args.level + (("_" + args.tag) if args.tag else ""))
    inputs = os.path.join(work, "in")
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(inputs)
    os.makedirs(os.path.join(work, "scratch"))

    if args.netlist:
        stage, source = "given", os.path.realpath(args.netlist)
    else:
        stage, source = latest_netlist(build, args.level, work)
        if args.level in FINISHED and stage != "final":
            sys.exit(f"equiv: {args.level} has not finished its layout; its last stage is {stage}")
    print(f"equiv: {args.level}, {stage} netlist {source}")

    # reference from the RTL, scan outputs taken off as the RTL ties them low
    with open(os.path.join(ROOT, DESIGNS[args.level])) as description:
        rtl = [os.path.join(ROOT, name) for name in json.load(description)["files"]]
    command = ["gatesyn", "ref", "--top", args.level, "--threads", str(THREADS), "--remove-port", "scan_out"]
    for liberty in LIBERTY:
        command += ["--lib", liberty]
    for box in BOXES[args.level]:
        command += ["--blackbox", box]
    command += ["--findings", os.path.join(inputs, "ref.findings"), "-o", os.path.join(inputs, "ref.v")] + rtl
    log = os.path.join(work, "ref.log")
    if run(command, log) != 0:
        print(open(log).read()[-3000:])
        sys.exit(f"equiv: {args.level}: the reference could not be written, see {log}")

    # The flow stitches the partitions' scan pins through the top's lockup
    # latches, where the RTL chains them directly, so they are taken off the
    # boxes on both sides. The partition's own check covers its scan_en.
    reference = os.path.join(inputs, "ref.v")
    for box in BOXES[args.level]:
        with open(reference) as golden:
            text = golden.read()
        with open(reference, "w") as golden:
            golden.write(open_box_pins(text, box, SCAN_PINS))
        with open(reference + ".boxes") as boxes:
            text = boxes.read()
        with open(reference + ".boxes", "w") as boxes:
            boxes.write(drop_ports(text, box, SCAN_PINS, as_wires=False))

    # netlist copy without the scan outputs
    with open(source) as netlist:
        text = netlist.read()
    text = drop_ports(text, args.level, ["scan_out"], as_wires=True)
    for box in BOXES[args.level]:
        text = open_box_pins(text, box, SCAN_PINS)
    if args.break_gate:
        text = break_gate(text)
    with open(os.path.join(inputs, "net.v"), "w") as netlist:
        netlist.write(text)

    with open(os.path.join(ROOT, DESIGNS[args.level])) as description:
        design = json.load(description)
    clocks = [clock["port"] for clock in design["clocks"]]
    job = [
        "input_paths:",
        "  - ['in/ref.v', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.level}'",
        f"verilog_design2_top: '{args.level}'",
        "liberty_files: [" + ", ".join(f"'{liberty}'" for liberty in LIBERTY) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in clocks) + "]",
        "constants: {scan_en: 0}",
        f"threads: {THREADS}",
        f"budget_wall_s: {args.budget or BUDGET_S[args.level]}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
    ]
    # Pulses on clocks and clears go unchecked at both levels. The top has
    # three asynchronous clocks, and the kit has no flop with a preset, so a
    # register that resets to 1 is a clear flop holding its complement, which
    # the rule can't pair with the RTL.
    job.append("control_rule: off")
    with open(os.path.join(work, "job.yaml"), "w") as job_file:
        job_file.write("\n".join(job) + "\n")

    start = time.monotonic()
    status = run(["eqcheck", "--config", "job.yaml"], os.path.join(work, "eqcheck.out"), cwd=work)
    seconds = time.monotonic() - start
    meaning = {0: "equivalent", 1: "NOT equivalent", 2: "undecided, which fails"}.get(status, "could not run")
    print(open(os.path.join(work, "eqcheck.out")).read()[-2500:])
    print(f"equiv: {args.level} {stage}: {meaning} (exit {status}) in {seconds:.0f} s; see {work}")
    sys.exit(0 if status == 0 else 1)


if __name__ == "__main__":
    main()
