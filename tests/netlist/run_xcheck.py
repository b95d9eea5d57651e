#!/usr/bin/env python3
import argparse
import json
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "scripts"))
from scan_shift_sim import (CheckError, ROOT, cell_models, design_netlists, finish, macro_models,
                            simulate, write_filelist)

BENCH = ROOT / "tests" / "netlist" / "tb_xcheck.sv"


def run(kind, sources, work, seed):
    filelist = work / f"{kind}.f"
    write_filelist(filelist, cell_models() + macro_models() + sources + [BENCH])
    code, output = simulate(filelist, "tb_xcheck", seed, work / f"{kind}.log")
    for line in output.splitlines():
        if "error" in line.lower() or "unknown samples" in line:
            print(f"{kind}: {line}")
    return code == 0 and "BENCH PASS" in output and "BENCH FAIL" not in output


def main():
    parser = argparse.ArgumentParser(description="four-state simulation: no control output unknown after reset")
    parser.add_argument("--only", choices=("rtl", "netlist"))
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--work", type=Path, default=ROOT / "build" / "netcheck" / "xcheck")
    parser.add_argument("--stage", help="layout stage of the netlists, or 1_synth; default the newest")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    results = {}
    try:
        args.work.mkdir(parents=True, exist_ok=True)
        if args.only != "netlist":
            design = json.loads((ROOT / "design.json").read_text())
            results["rtl"] = run("rtl", [ROOT / name for name in design["files"]], args.work, args.seed)
        if args.only != "rtl":
            netlists = design_netlists(args.build, args.work, "dgm_top", args.stage, allow_synth=True)
            for level, (path, stage) in netlists.items():
                print(f"{level}: {stage} netlist {path}")
            results["netlist"] = run("netlist", [path for path, _ in netlists.values()], args.work, args.seed)
    except CheckError as error:
        return finish("four-state", False, str(error))

    summary = ", ".join(f"{kind} {'passes' if passed else 'fails'}" for kind, passed in results.items())
    return finish("four-state", all(results.values()), f"{summary}, logs in {args.work}")


if __name__ == "__main__":
    sys.exit(main())
