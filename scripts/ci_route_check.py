#!/usr/bin/env python3
"""Fails on a router DRC marker or a negative slack of a routed level that signoff/pending does not list."""
import argparse
import fnmatch
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
MODES = ("func", "scan_shift", "scan_capture", "mbist")
CORNERS = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m40C"}

# the last routed stage that holds each figure
SLACK_STAGES = ("7_eco", "6_route")
DRC_STAGES = ("final", "7_eco", "6_route")


def read_metrics(path):
    metrics = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2:
            metrics[words[0]] = words[1]
    return metrics


def pending_keys(path):
    keys = []
    if path.is_file():
        for line in path.read_text().splitlines():
            words = line.split()
            if words and not words[0].startswith("#") and ":" in words[0]:
                keys.append(words[0])
    return keys


def listed(keys, level, check, items):
    """A row NAME:CHECK covers every item of the check, NAME:CHECK:ITEM those it matches."""
    for key in keys:
        name, _, rest = key.partition(":")
        row_check, _, item = rest.partition(":")
        if row_check != check:
            continue
        if not (fnmatch.fnmatchcase(level, name) or level.startswith(name + "-")):
            continue
        if not item or any(fnmatch.fnmatchcase(candidate, item) for candidate in items):
            return True
    return False


def drc_items(report):
    """Items rules/TYPE/LAYER of the router checker's report."""
    items = []
    rule = None
    if report.is_file():
        for line in report.read_text().splitlines():
            line = line.strip()
            if line.startswith("violation type:"):
                rule = line.split(":", 1)[1].strip()
            elif " on Layer " in line and rule:
                items.append(f"rules/{rule}/{line.rsplit(' on Layer ', 1)[1].strip()}")
                rule = None
    return items


def newest(build, level, stages, suffix):
    for stage in stages:
        path = build / level / f"{stage}{suffix}"
        if path.is_file():
            return stage, path
    return None, None


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("levels", nargs="+", help="levels that must have reached detailed routing")
    parser.add_argument("--build", type=Path, default=ROOT / "build")
    parser.add_argument("--pending", type=Path, default=ROOT / "signoff" / "pending")
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    failures = []
    for level in args.levels:
        slack_stage, slack_path = newest(args.build, level, SLACK_STAGES, ".metrics")
        drc_stage, drc_path = newest(args.build, level, DRC_STAGES, ".metrics")
        if slack_path is None or drc_path is None:
            failures.append(f"{level}: no routed stage in {args.build / level}")
            continue

        slack = read_metrics(slack_path)
        for kind, figure in (("setup", "setup_slack_slow_ns"), ("hold", "hold_slack_slow_ns"),
                             ("hold", "hold_slack_fast_ns")):
            if figure not in slack:
                failures.append(f"{level}: {figure} missing from {slack_path}")
                continue
            value = float(slack[figure])
            corner = CORNERS[figure.split("_")[2]]
            items = [f"{kind}/{mode}/{corner}" for mode in MODES]
            state = "listed" if listed(keys, level, "slack", items) else "FAIL"
            if value < 0:
                print(f"{level} {slack_stage}: {figure} {value:.3f} ns, {state}")
                if state == "FAIL":
                    failures.append(f"{level}: {figure} {value:.3f} ns is not in {args.pending.name}")
            else:
                print(f"{level} {slack_stage}: {figure} {value:.3f} ns")

        drc = read_metrics(drc_path)
        if "router_violations" not in drc:
            failures.append(f"{level}: router_violations missing from {drc_path}")
            continue
        count = int(drc["router_violations"])
        items = drc_items(args.build / level / "reports" / f"{drc_stage}_drc.rpt")
        if count and len(items) != count:
            failures.append(f"{level}: {count} router violations, {len(items)} read from the report")
        unlisted = sorted({item for item in items if not listed(keys, level, "routing", [item])})
        print(f"{level} {drc_stage}: {count} router violations" + (f", not listed: {unlisted}" if unlisted else ""))
        if unlisted or (count and not items):
            failures.append(f"{level}: router violations not in {args.pending.name}")

    for failure in failures:
        print(f"ci route check: {failure}")
    print("ci route check: " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
