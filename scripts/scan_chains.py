#!/usr/bin/env python3
"""Traces the scan chains of a stitched netlist and holds their count and balance to the plan."""

import argparse
import re
import sys
from collections import defaultdict

BALANCE = 0.10
SCAN_DATA_PIN = "SCD"
SCAN_FLOP_OUTPUT = "Q"


def read_lef_pins(path):
    directions = {}
    macro = pin = None
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macro = words[1]
            directions[macro] = {}
        elif words[0] == "PIN" and macro:
            pin = words[1]
        elif words[0] == "DIRECTION" and macro and pin:
            directions[macro][pin] = words[1].upper()
        elif words[0] == "USE" and macro and pin and words[1].rstrip(";").upper() in ("POWER", "GROUND"):
            directions[macro].pop(pin, None)
            pin = None
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
    return directions


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.widths = {}
        self.instances = []


def split_top_level(text, separator):
    parts, depth, current = [], 0, []
    for char in text:
        if char in "({":
            depth += 1
        elif char in ")}":
            depth -= 1
        if char == separator and depth == 0:
            parts.append("".join(current))
            current = []
        else:
            current.append(char)
    parts.append("".join(current))
    return [part.strip() for part in parts if part.strip()]


def bits_of(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in split_top_level(expression[1:-1], ","):
            bits.extend(bits_of(part, widths))
        return bits
    if re.match(r"^\d+'[bh]", expression):
        return ["constant"] * int(expression.split("'")[0])
    name = expression.lstrip("\\").strip()
    if name in widths and not re.search(r"\[\d+\]$", name):
        high, low = widths[name]
        return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
    return [name]


def read_verilog(path, modules):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    # Escaped names run to the next white space and may hold brackets and dots, so they are unescaped here and
    # kept whole. Parentheses inside them would break the split into pins.
    text = re.sub(r"\\(\S+)", lambda found: found.group(1).replace("(", "<").replace(")", ">"), text)
    for found in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\bendmodule", text, re.S):
        module = Module(found.group(1))
        modules[module.name] = module
        for statement in found.group(2).split(";")[1:]:
            statement = " ".join(statement.split())
            declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement)
            if declaration:
                kind, high, low, names = declaration.groups()
                for name in split_top_level(names, ","):
                    if high is not None:
                        module.widths[name] = (int(high), int(low))
                    if kind != "wire":
                        module.ports[name] = kind.upper()
                continue
            instance = re.match(r"^(\S+)\s+(\S+)\s*\((.*)\)$", statement)
            if instance and instance.group(1) not in ("assign",):
                cell, name, body = instance.groups()
                connections = {}
                for connection in split_top_level(body, ","):
                    pin = re.match(r"^\.(\S+?)\s*\((.*)\)$", connection, re.S)
                    if pin:
                        connections[pin.group(1)] = pin.group(2)
                module.instances.append((cell, name, connections))


class Netlist:
    """One module's connectivity, bit by bit."""

    def __init__(self, module, modules, directions):
        self.module = module
        self.loads = defaultdict(list)
        self.drivers = {}
        self.outputs = {}
        self.scan_flops = set()
        self.blocks = set()
        self.cells = {}
        for cell, name, connections in module.instances:
            self.cells[name] = cell
            if cell in modules:
                self.blocks.add(name)
            for pin, expression in connections.items():
                bits = bits_of(expression, module.widths)
                if cell in modules:
                    child = modules[cell]
                    direction = child.ports.get(pin)
                    pin_bits = bits_of(pin, child.widths)
                else:
                    direction = directions.get(cell, {}).get(pin)
                    pin_bits = [pin]
                if direction is None:
                    continue
                for pin_bit, net in zip(pin_bits, bits):
                    if direction == "INPUT":
                        self.loads[net].append((name, pin_bit))
                    else:
                        self.drivers[(name, pin_bit)] = net
                        self.outputs[name] = net
            if SCAN_DATA_PIN in connections and cell not in modules:
                self.scan_flops.add(name)
        self.pass_cells = {name for name, cell in self.cells.items() if cell not in modules
                           and sum(1 for d in directions.get(cell, {}).values() if d == "INPUT") == 1
                           and sum(1 for d in directions.get(cell, {}).values() if d == "OUTPUT") == 1}

    def next_stop(self, net):
        """Follows a net through buffers and inverters to the scan inputs, ports or partition pins it reaches."""
        stops, pending, seen = [], [net], set()
        while pending:
            current = pending.pop()
            if current in seen:
                continue
            seen.add(current)
            if self.module.ports.get(current.split("[")[0]) == "OUTPUT" and current.startswith("scan_out"):
                stops.append(("port", current))
            for instance, pin in self.loads.get(current, []):
                if pin == SCAN_DATA_PIN:
                    stops.append(("flop", instance))
                elif instance in self.pass_cells:
                    if instance in self.outputs:
                        pending.append(self.outputs[instance])
                elif instance in self.blocks and pin.startswith("scan_in"):
                    stops.append(("block", (instance, pin)))
        return stops


def trace(netlist, start, block_chains, block_outputs):
    """Returns (flop count, end port, flops) of the chain from a scan_in net, or raises with the break."""
    net, length, flops = start, 0, []
    while True:
        stops = netlist.next_stop(net)
        if len(stops) != 1:
            where = "ends nowhere" if not stops else f"forks into {', '.join(str(stop[1]) for stop in stops[:4])}"
            raise ValueError(f"chain from {start} {where} at net {net}")
        kind, target = stops[0]
        if kind == "port":
            return length, target, flops
        if kind == "flop":
            if target in flops:
                raise ValueError(f"chain from {start} loops at {target}")
            flops.append(target)
            length += 1
            net = netlist.drivers.get((target, SCAN_FLOP_OUTPUT))
            if net is None:
                raise ValueError(f"chain from {start} stops at {target}, whose Q is unconnected")
        else:
            instance, pin = target
            index = re.search(r"\[(\d+)\]", pin).group(1)
            length += block_chains[netlist.cells[instance]][int(index)]
            net = block_outputs.get((instance, f"scan_out[{index}]"))
            if net is None:
                raise ValueError(f"chain from {start} enters {instance}/{pin} and its scan_out[{index}] is unconnected")


def chains_of(module_name, modules, directions, block_chains, failures):
    netlist = Netlist(modules[module_name], modules, directions)
    width = modules[module_name].widths.get("scan_in", (0, 0))
    count = width[0] - width[1] + 1 if "scan_in" in modules[module_name].ports else 0
    lengths, chained = [], set()
    for chain in range(count):
        try:
            length, end, flops = trace(netlist, f"scan_in[{chain}]", block_chains, netlist.drivers)
        except ValueError as error:
            failures.append(f"{module_name}: {error}")
            continue
        if end != f"scan_out[{chain}]":
            failures.append(f"{module_name}: chain from scan_in[{chain}] leaves on {end}")
        chained.update(flops)
        lengths.append(length)
    unchained = netlist.scan_flops - chained
    return count, lengths, unchained


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--block", action="append", default=[], metavar="MODULE=CHAINS",
                        help="hardened block among the netlists and its own chain count")
    parser.add_argument("--lef", required=True)
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    directions = read_lef_pins(args.lef)
    modules = {}
    for path in args.netlists:
        read_verilog(path, modules)
    failures = []
    if args.top not in modules:
        print(f"FAIL module {args.top} not found in {' '.join(args.netlists)}")
        return 1

    # Blocks first, so that the top can add their chain lengths
    block_chains = {}
    for entry in args.block:
        name, expected = entry.split("=")
        if name not in modules:
            print(f"FAIL block {name} not found in the netlists")
            return 1
        count, lengths, unchained = chains_of(name, modules, directions, {}, failures)
        block_chains[name] = lengths
        print(f"FIGURE scan_chains_{name} {count}")
        print(f"{name} chain lengths: {' '.join(map(str, lengths))}")
        if count != int(expected) or len(lengths) != count:
            failures.append(f"{name}: {len(lengths)} whole chains of {count}, not {expected}")
        if unchained:
            failures.append(f"{name}: {len(unchained)} scan flops on no chain, for example {sorted(unchained)[:3]}")

    count, lengths, unchained = chains_of(args.top, modules, directions, block_chains, failures)
    print(f"FIGURE scan_chains {count}")
    print(f"FIGURE scan_unchained_flops {len(unchained)}")
    if count != args.chains:
        failures.append(f"{count} scan inputs, not {args.chains}")
    if unchained:
        failures.append(f"{len(unchained)} scan flops of {args.top} on no chain, for example {sorted(unchained)[:3]}")
    if lengths:
        print(f"chain lengths: {' '.join(map(str, lengths))}")
        spread = (max(lengths) - min(lengths)) / max(lengths) if max(lengths) else 1.0
        print(f"FIGURE scan_chain_min {min(lengths)}")
        print(f"FIGURE scan_chain_max {max(lengths)}")
        print(f"FIGURE scan_chain_spread_pct {100 * spread:.1f}")
        if spread > BALANCE:
            failures.append(f"chains from {min(lengths)} to {max(lengths)} flops, {100 * spread:.1f}% apart")
    if len(lengths) != args.chains:
        failures.append(f"{len(lengths)} of {args.chains} chains traced whole")

    for failure in failures:
        print(f"FAIL {failure}")
    print("scan chains", "FAIL" if failures else "PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
