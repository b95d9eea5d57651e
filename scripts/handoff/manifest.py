#!/usr/bin/env python3
import argparse
import datetime
import fnmatch
import hashlib
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent

# runs that write the files of a level's build folder: script, log, stage hash
RUNS = [
    ("final.gds", "GDS merge, flow/gds_merge.py", "logs/final_gds.log", "final.hash"),
    ("final.def", "final stage, flow/final.tcl", "logs/final.log", "final.hash"),
    ("final.v", "final stage, flow/final.tcl", "logs/final.log", "final.hash"),
    ("final.spef", "final stage, flow/final.tcl", "logs/final.log", "final.hash"),
    ("final_supply.v", "supply netlist from final.odb, scripts/handoff/supply_netlist.tcl",
     "logs/final_supply.log", "final.hash"),
    ("chains.json", "scan stitching in the placement stage, flow/place.tcl", "logs/4_place.log", "4_place.hash"),
    ("views/*_slow.lib", "views at the slow corner, flow/abstract.tcl", "logs/views_slow.log", "views/views.hash"),
    ("views/dgm_top.lef", "abstract from final.odb, scripts/handoff/top_abstract.tcl", "logs/abstract.log",
     "final.hash"),
    ("views/*.lef", "views at the slow corner, flow/abstract.tcl", "logs/views_slow.log", "views/views.hash"),
    ("views/*_typ.lib", "views at the typical corner, flow/abstract.tcl", "logs/views_typ.log", "views/views.hash"),
    ("views/*_fast.lib", "views at the fast corner, flow/abstract.tcl", "logs/views_fast.log", "views/views.hash"),
]

# files that the hand-off itself writes
WRITERS = [
    ("*_chains.json", "scripts/handoff/chain_definitions.py"),
    ("chains.txt", "scripts/handoff/chain_definitions.py"),
    ("abstract_check.txt", "scripts/handoff/check_abstract.py"),
    ("gds_check.txt", "scripts/handoff/check_gds.py"),
    ("supply_check.txt", "scripts/handoff/check_supply_netlist.py"),
    ("modes.txt", "scripts/handoff/mode_constraints.py"),
    ("constraints/*", "scripts/handoff/mode_constraints.py"),
    ("sdc/*", "scripts/handoff/mode_sdc.tcl on final.odb, copied by scripts/handoff/mode_constraints.py"),
    ("simulations.txt", "scripts/handoff/simulation_results.py"),
    ("*.log", "scripts/handoff/simulation_results.py"),
]


def git(*arguments):
    result = subprocess.run(["git", *arguments], cwd=ROOT, stdout=subprocess.PIPE, stderr=subprocess.PIPE, text=True)
    if result.returncode != 0:
        raise RuntimeError(f"git {' '.join(arguments)}: {result.stderr.strip()}")
    return result.stdout


def stamp_of(path):
    return datetime.datetime.fromtimestamp(path.stat().st_mtime, datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def run_of(level_folder, source):
    relative = source.relative_to(level_folder).as_posix()
    for pattern, run, log, stage_hash in RUNS:
        if fnmatch.fnmatch(relative, pattern):
            log_path = level_folder / log
            hash_path = level_folder / stage_hash
            parts = [run]
            parts.append(f"log {log} of {stamp_of(log_path)}" if log_path.is_file() else f"no log {log}")
            if hash_path.is_file():
                parts.append(f"stage hash {stage_hash} {hash_path.read_text().split()[0][:12]}")
            return ", ".join(parts)
    return f"copied from {relative}"


def main():
    parser = argparse.ArgumentParser(description="manifest of a level's hand-off folder")
    parser.add_argument("--level", required=True)
    parser.add_argument("--build", type=Path, required=True)
    parser.add_argument("--folder", type=Path, required=True, help="hand-off folder of the level")
    parser.add_argument("--copied", nargs="*", default=[], metavar="NAME=SOURCE",
                        help="hand-off file and the build file it was copied from")
    parser.add_argument("--note", action="append", default=[], help="a line for the notes at the end")
    args = parser.parse_args()
    name = f"hand-off manifest {args.level}"

    try:
        commit = git("rev-parse", "HEAD").strip()
        changed = [line[3:] for line in git("status", "--porcelain", "--untracked-files=no").splitlines()]
        untracked = [line[3:] for line in git("status", "--porcelain").splitlines() if line.startswith("??")]
    except (RuntimeError, OSError) as error:
        print(f"{name}: FAIL ({error})")
        return 1

    level_folder = args.build / args.level
    copied = {}
    for item in args.copied:
        target, _, source = item.partition("=")
        copied[target] = Path(source)
    missing = [f"{target} (from {source})" for target, source in copied.items() if not (args.folder / target).is_file()]

    rows = []
    for path in sorted(args.folder.rglob("*")):
        if not path.is_file() or path.name == "manifest.txt":
            continue
        relative = path.relative_to(args.folder).as_posix()
        if relative in copied:
            run = run_of(level_folder, copied[relative].resolve() if copied[relative].is_absolute() else copied[relative])
        else:
            writer = next((script for pattern, script in WRITERS if fnmatch.fnmatch(relative, pattern)), None)
            if writer is None:
                missing.append(f"{relative} (no run known)")
                writer = "unknown"
            run = f"written by {writer} at {stamp_of(path)}"
        rows.append((relative, path.stat().st_size, sha256(path)[:16], run))

    lines = ["# generated by scripts/handoff/manifest.py for make handoff",
             f"level: {args.level}",
             f"commit: {commit}" + (" with uncommitted changes" if changed else ""),
             ]
    if changed:
        lines.append("changed files: " + " ".join(changed))
    if untracked:
        lines.append(f"untracked files: {len(untracked)} (" + " ".join(untracked[:8]) + (" ..." if len(untracked) > 8 else "") + ")")
    lines.append(f"build folder: {args.build}")
    lines.append(f"written: {datetime.datetime.now(datetime.timezone.utc).strftime('%Y-%m-%d %H:%M UTC')}")
    lines.append("")
    width = max(len(row[0]) for row in rows) if rows else 4
    lines.append(f"{'file'.ljust(width)}  {'bytes':>11}  {'sha256':16}  run")
    for relative, size, digest, run in rows:
        lines.append(f"{relative.ljust(width)}  {size:>11}  {digest}  {run}")
    if args.note:
        lines += [""] + args.note
    (args.folder / "manifest.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    for item in missing:
        print(f"missing: {item}")
    print(f"{name}: {'PASS' if not missing else 'FAIL'} ({len(rows)} files, {args.folder / 'manifest.txt'})")
    return 0 if not missing else 1


if __name__ == "__main__":
    sys.exit(main())
