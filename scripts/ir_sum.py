#!/usr/bin/env python3
"""Adds the static IR drop of the partition and the top per rail, against the 3% limit and each level's share."""

import argparse
import json
import re
import sys

TOTAL_LIMIT = 3.0
RAILS = ("VDD", "VSS")


def drops_of(path, failures):
    """Worst drop in percent per rail, from the ir check of a sign-off report."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        failures.append(f"{path}: {error}")
        return None
    figure = report.get("figures", {}).get("ir_drop_pct")
    check = report.get("checks", {}).get("ir")
    if figure is None or not isinstance(check, dict):
        failures.append(f"{path}: no ir check or ir_drop_pct figure")
        return None

    # Each rail's item text opens with its drop, for example "0.030611 % (at most 1), ..."
    drops = {}
    for item in check.get("items", []):
        found = re.match(r"drop/(\w+)$", item.get("name", ""))
        value = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
        if found and value:
            drops[found.group(1)] = float(value.group(1))
    missing = [rail for rail in RAILS if rail not in drops]
    if missing:
        failures.append(f"{path}: no drop item for {', '.join(missing)}")
        return None
    if abs(max(drops.values()) - figure) > 1e-4:
        failures.append(f"{path}: rail drops {drops} disagree with ir_drop_pct {figure}")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "REPORT", "SHARE_PCT"),
                        help="a level's name, its sign-off report.json and its share of the limit")
    args = parser.parse_args()

    failures = []
    total = dict.fromkeys(RAILS, 0.0)
    share_sum = 0.0
    for name, path, share in args.level:
        share = float(share)
        share_sum += share
        drops = drops_of(path, failures)
        if drops is None:
            continue
        for rail in RAILS:
            print(f"FIGURE ir_drop_{name}_{rail}_pct {drops[rail]:.4f}")
            total[rail] += drops[rail]
            if drops[rail] > share:
                failures.append(f"{name} {rail} drops {drops[rail]:.3f}%, over its share of {share}%")
    if share_sum > TOTAL_LIMIT + 1e-9:
        failures.append(f"shares add up to {share_sum}%, over {TOTAL_LIMIT}%")

    if not failures:
        for rail in RAILS:
            print(f"FIGURE ir_drop_total_{rail}_pct {total[rail]:.4f}")
            if total[rail] > TOTAL_LIMIT:
                failures.append(f"{rail} drops {total[rail]:.3f}% over both levels, over {TOTAL_LIMIT}%")

    for failure in failures:
        print(f"FAIL {failure}")
    print("IR drop", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
