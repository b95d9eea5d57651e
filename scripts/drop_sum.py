#!/usr/bin/env python3
"""Static drop of the two levels added rail by rail.

The partition's grid hangs below the top's, so a cell in a partition sees
the top's drop at its strap plus the partition's own. Each level's worst
drop comes from the ir check of its sign-off report.
"""

import argparse
import json
import re
import sys

RAILS = ("VDD", "VSS")
ITEM_TEXT = re.compile(r"^\s*([0-9.]+(?:[eE][-+]?[0-9]+)?) % \(at most ([0-9.]+)\), ([0-9.]+) mV at (\S+)")


def level_drops(path):
    with open(path) as file:
        report = json.load(file)
    check = report.get("checks", {}).get("ir")
    if check is None:
        raise ValueError("%s: no ir check" % path)
    if check.get("status") not in ("pass", "fail"):
        raise ValueError("%s: ir check %s" % (path, check.get("status")))
    drops = {}
    for item in check.get("items", []):
        name = item.get("name", "")
        if not name.startswith("drop/"):
            continue
        match = ITEM_TEXT.match(item.get("text", ""))
        if not match:
            raise ValueError("%s: unparsed ir item %s: %r" % (path, name, item.get("text")))
        drops[name.split("/", 1)[1]] = (float(match.group(1)), float(match.group(3)), match.group(4))
    for rail in RAILS:
        if rail not in drops:
            raise ValueError("%s: no drop figure for %s" % (path, rail))
    return report.get("name", path), drops


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--part", required=True, help="sign-off report of the partition")
    parser.add_argument("--top", required=True, help="sign-off report of the top")
    parser.add_argument("--limit", type=float, default=1.6, help="sum at the peak workload, percent of the supply")
    parser.add_argument("--margin-scale", type=float, default=1.25, help="workload scale of the second bar")
    parser.add_argument("--margin-limit", type=float, default=2.0, help="sum at the scaled workload, percent")
    args = parser.parse_args()

    try:
        levels = [level_drops(args.part), level_drops(args.top)]
    except (OSError, ValueError, json.JSONDecodeError) as error:
        print("drop sum: FAIL (%s)" % error)
        return 1

    failed = False
    print("%-5s %-28s %-28s %8s %8s" % ("rail", levels[0][0], levels[1][0], "sum %", "x%.2f %%" % args.margin_scale))
    for rail in RAILS:
        part = levels[0][1][rail]
        top = levels[1][1][rail]
        total = part[0] + top[0]
        scaled = total * args.margin_scale
        ok = total <= args.limit and scaled <= args.margin_limit
        failed |= not ok
        print("%-5s %-28s %-28s %8.4f %8.4f  %s" % (
            rail, "%.4f %% (%.3f mV)" % part[:2], "%.4f %% (%.3f mV)" % top[:2], total, scaled,
            "pass" if ok else "FAIL"))
    print("drop sum: %s (at most %.2f %% at the peak workload, %.2f %% at %.2f times it)" % (
        "FAIL" if failed else "PASS", args.limit, args.margin_limit, args.margin_scale))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
