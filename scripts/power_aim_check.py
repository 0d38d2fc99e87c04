#!/usr/bin/env python3
"""Release 2.1's aim on total power: the total at the workload falls by at least what the clock networks save.

Equivalently, the power of everything but the clock networks (the top's own clock network and each partition's)
is no higher than in the baseline release. Reads sign-off's figures from the report.json of both levels; the
baseline's figures are given on the command line with the run that gave them.
"""

import argparse
import json
import sys

FIGURES = ("power_mw", "clock_power_mw")


def figures_of(path, failures):
    """The total and clock power of one level's sign-off report, or None."""
    try:
        report = json.load(open(path))
    except (OSError, ValueError) as error:
        failures.append(f"{path}: {error}")
        return None
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        failures.append(f"{path}: no figure {', '.join(missing)}")
        return None
    return {name: float(figures[name]) for name in FIGURES}


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--top", required=True, help="the top's sign-off report.json, whose total holds the partitions")
    parser.add_argument("--partition", required=True, help="the partition's sign-off report.json")
    parser.add_argument("--partitions", type=int, required=True, help="partitions in the top")
    parser.add_argument("--baseline", nargs=4, required=True, metavar=("RUN", "TOTAL_MW", "TOP_CLOCK_MW",
                        "PARTITION_CLOCK_MW"), help="the baseline's run and its sign-off figures")
    args = parser.parse_args()

    failures = []
    top = figures_of(args.top, failures)
    partition = figures_of(args.partition, failures)
    if top is None or partition is None or args.partitions < 1:
        failures.append("no figures to compare" if args.partitions >= 1 else "no partitions")
        for failure in failures:
            print(f"FAIL power aim: {failure}")
        return 1

    run = args.baseline[0]
    total_0, top_clock_0, partition_clock_0 = (float(value) for value in args.baseline[1:])
    clocks_0 = top_clock_0 + args.partitions * partition_clock_0
    clocks = top["clock_power_mw"] + args.partitions * partition["clock_power_mw"]
    other_0 = total_0 - clocks_0
    other = top["power_mw"] - clocks
    saving = clocks_0 - clocks
    fall = total_0 - top["power_mw"]

    print(f"FIGURE power_total_mw {top['power_mw']:.3f} (baseline {total_0:.3f}, {run})")
    print(f"FIGURE power_clock_networks_mw {clocks:.3f} (baseline {clocks_0:.3f}, {run})")
    print(f"FIGURE power_other_classes_mw {other:.3f} (baseline {other_0:.3f}, {run})")
    print(f"FIGURE power_fall_mw {fall:.3f} against a clock saving of {saving:.3f}")
    if other > other_0:
        print(f"FAIL power aim: the total falls by {fall:.3f} mW where the clocks save {saving:.3f} mW; "
              f"the other classes grew by {other - other_0:.3f} mW")
        return 1
    print(f"PASS power aim: the total falls by {fall:.3f} mW, the clocks save {saving:.3f} mW, "
          f"and the other classes fell by {other_0 - other:.3f} mW")
    return 0


if __name__ == "__main__":
    sys.exit(main())
