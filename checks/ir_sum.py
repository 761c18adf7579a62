#!/usr/bin/env python3
"""Adds the slice's and the top's static IR drop, each rail's worst, against the 3% budget.

The slice's drop runs from its M6 pins to its cells and the top's from the feed points to the slice
pins and the spine's cells, so the two add for a cell in a slice. Each figure comes from a sign-off
report (its ir check) or, for the top, from the project's own check (checks/ir_top.py, its ir_top.json).
usage: ir_sum.py SLICE_REPORT.json TOP_REPORT.json
"""
import json
import re
import sys

LIMIT_PCT = 3.0


def drops(path):
    try:
        with open(path) as text:
            report = json.load(text)
    except (OSError, ValueError) as error:
        sys.exit(f"IR SUM FAIL: cannot read {path}: {error}")
    if "drops" in report:
        # the project's own check of the top (checks/ir_top.py)
        found = report["drops"]
        for rail in ("VDD", "VSS"):
            if not isinstance(found.get(rail), (int, float)):
                sys.exit(f"IR SUM FAIL: {path} gives no drop on {rail}")
        return found
    check = report.get("checks", {}).get("ir")
    if not check or not check.get("items"):
        sys.exit(f"IR SUM FAIL: {path} has no ir check")
    found = {}
    for item in check["items"]:
        name = re.fullmatch(r"drop/(\w+)", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if not name or not value:
            sys.exit(f"IR SUM FAIL: unread ir item in {path}: {item}")
        found[name.group(1)] = float(value.group(1))
    for rail in ("VDD", "VSS"):
        if rail not in found:
            sys.exit(f"IR SUM FAIL: {path} gives no drop on {rail}")
    return found


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: ir_sum.py SLICE_REPORT.json TOP_REPORT.json")
    slice_drops = drops(sys.argv[1])
    top_drops = drops(sys.argv[2])
    failed = False
    for rail in ("VDD", "VSS"):
        total = slice_drops[rail] + top_drops[rail]
        verdict = "pass" if total <= LIMIT_PCT else "FAIL"
        failed |= total > LIMIT_PCT
        print(f"{verdict} {rail}: slice {slice_drops[rail]:.3f}% + top {top_drops[rail]:.3f}% = {total:.3f}%, limit {LIMIT_PCT:g}%")
    print("IR SUM FAIL" if failed else "IR SUM PASS")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
