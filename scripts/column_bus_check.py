#!/usr/bin/env python3
"""The column bus's inputs in a routed top carry no delay cell (row H of the design review).

Reads the final DEF. The column-bus nets are those on the top's col_data and col_valid ports and those on the
partitions' col_data and col_valid pins. Every other cell on such a net is listed; a delay cell among them fails
the check, and the hold buffers that the repairs name hold* are counted as a figure.
"""

import argparse
import re
import sys

DELAY_CELL = re.compile(r"__(dlygate|dlymetal|clkdlybuf)")
COLUMN_PIN = re.compile(r"^col_(data|valid)\[\d+\]$")


def sections(text, name):
    start = text.find(f"\n{name} ")
    end = text.find(f"\nEND {name}")
    if start < 0 or end < 0:
        return None
    return text[start:end]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file", help="the top's final DEF")
    parser.add_argument("--partition-prefix", default="u_colgroup_", help="instance names of the partitions")
    parser.add_argument("--expect-nets", type=int, required=True, help="column-bus nets that the DEF must hold")
    args = parser.parse_args()

    try:
        text = open(args.def_file).read()
    except OSError as error:
        print(f"FAIL column bus: {error}")
        return 1
    components = sections(text, "COMPONENTS")
    nets = sections(text, "NETS")
    if components is None or nets is None:
        print(f"FAIL column bus: {args.def_file} has no COMPONENTS or NETS section")
        return 1
    masters = dict(re.findall(r"\n\s*- (\S+) (\S+)", components))

    column_nets = 0
    hold_buffers = set()
    delay_cells = []
    for match in re.finditer(r"\n\s*- (\S+)((?:\s*\( [^)]*\))+)", nets):
        name, text_pins = match.groups()
        pins = re.findall(r"\( (\S+) (\S+) \)", text_pins)
        if not any((inst == "PIN" or inst.startswith(args.partition_prefix)) and COLUMN_PIN.match(pin)
                   for inst, pin in pins):
            continue
        column_nets += 1
        for inst, pin in pins:
            if inst == "PIN" or inst.startswith(args.partition_prefix):
                continue
            master = masters.get(inst)
            if master is None:
                print(f"FAIL column bus: net {name} names {inst}, which COMPONENTS does not hold")
                return 1
            if DELAY_CELL.search(master):
                delay_cells.append(f"{name}: {inst} ({master})")
            elif inst.startswith("hold"):
                hold_buffers.add(inst)

    print(f"FIGURE column_bus_nets {column_nets}")
    print(f"FIGURE column_bus_hold_buffers {len(hold_buffers)}")
    print(f"FIGURE column_bus_delay_cells {len(delay_cells)}")
    if column_nets != args.expect_nets:
        print(f"FAIL column bus: {column_nets} column-bus nets found, {args.expect_nets} expected")
        return 1
    if delay_cells:
        for line in delay_cells:
            print(f"  {line}")
        print(f"FAIL column bus: {len(delay_cells)} pins of column-bus nets are on delay cells")
        return 1
    print(f"PASS column bus: no delay cell on the {column_nets} column-bus nets, {len(hold_buffers)} hold buffers")
    return 0


if __name__ == "__main__":
    sys.exit(main())
