#!/usr/bin/env python3
"""Supply feed points of a sign-off configuration as a voltage source file of the drop analysis."""

import argparse
import sys
import tomllib


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("config", help="sign-off configuration with [power] sources")
    parser.add_argument("net", help="supply net, for example VDD")
    parser.add_argument("volts", type=float, help="the net's voltage at the source")
    parser.add_argument("out", help="source file: one line 'x,y,size,volts' a point, in um")
    parser.add_argument("--size", type=float, default=1.6,
                        help="side of the square that each point feeds, in um (default: the met5 strap's width)")
    args = parser.parse_args()

    with open(args.config, "rb") as config:
        sources = tomllib.load(config).get("power", {}).get("sources", {}).get(args.net)
    if not sources:
        sys.exit(f"feed_points: {args.config} has no [power] sources for {args.net}")
    layers = {layer for layer, _, _ in sources}
    if len(layers) != 1:
        sys.exit(f"feed_points: the sources of {args.net} lie on {sorted(layers)}, and the file takes one layer")

    with open(args.out, "w") as out:
        for _, x, y in sources:
            out.write(f"{x:.3f},{y:.3f},{args.size:.3f},{args.volts:.3f}\n")
    print(f"feed_points: {len(sources)} points of {args.net} on {layers.pop()} into {args.out}")


if __name__ == "__main__":
    main()
