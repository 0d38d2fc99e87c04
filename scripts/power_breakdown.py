#!/usr/bin/env python3
"""Power of one sign-off level by class, unit and clock part, from the sign-off command's own reports."""

import argparse
import csv
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from scan_chains import bits_of, read_verilog  # noqa: E402

TOLERANCE = 0.005
RATE_MATCH = 0.01
KIT_PREFIX = "sky130_fd_sc_hd__"
COLUMNS = ("instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w")
FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO", "SUM", "COUT"}
PHYSICAL = re.compile(r"^(decap|fill|tapvpwrvgnd|diode)_")
PASS_CELLS = re.compile(r"^(clkbuf|buf|bufbuf|clkdlybuf\w*|dlygate\w*|clkinv|inv|bufinv)_\d+$")
GATE_CELL = re.compile(r"^sdlclkp_\d+$")
MUX_CELL = re.compile(r"^mux2i?_\d+$")

# Cells that the flow's repair, tie, antenna and synthesis steps name by number
GENERATED = re.compile(r"^(_\d+_|(rebuffer|load_slew|max_cap|hold|wire|input|output|antbuf|antload|split|remap)\d+|"
                       r"eco_[a-z]+_\d+|ANTENNA_\d+|.*_diode_\d+)$")

# Units by instance name, first match wins
UNITS = [
    (r"^u_sram_\d+\.u_macro$", "SRAM macros"),
    (r"^u_sram_\d+_clk\d_buffer", "clock spine, taps and tree"),
    (r"^u_sram_\d+\.", "SRAM wrappers"),
    (r"^u_buffer_\d+\.", "buffer controllers"),
    (r"^u_station_\d+_\d+\.", "stations"),
    (r"^u_ecc_checker\.", "ECC checker"),
    (r"^u_link_arbiter\.", "link arbiter"),
    (r"^u_link_encoder_\d+\.", "link encoders"),
    (r"^u_bist\.", "BIST"),
    (r"^u_registers\.", "register file"),
    (r"^u_regport\.", "register port"),
    (r"^u_core_reset_sync\.", "reset synchronizers"),
    (r"^u_colgroup_\d+$", "partitions"),
    (r"^u_colgroup_\d+_\d+$", "partition ties"),
    (r"^u_column\[\d+\]\.u_receiver\.", "receivers"),
    (r"^u_column\[\d+\]\.u_fifo\.", "FIFOs"),
    (r"^u_mux\.", "mux segments"),
    (r"^u_arbiter\.", "arbiter"),
    (r"^u_packer\.", "packer"),
    (r"^u_config\.", "config port"),
    (r"^u_reset_sync\.", "reset synchronizers"),
    (r"^(clock_|clkbuf_)", "clock spine, taps and tree"),
]
UNITS = [(re.compile(pattern), unit) for pattern, unit in UNITS]

CENTRAL_BLOCK = ("ECC checker", "link arbiter", "link encoders", "BIST", "register file", "register port",
                 "reset synchronizers")

# A generated cell that feeds a macro's pin counts with the logic around that macro
MACRO_LOADS = {"sky130_sram_2kbyte_1rw1r_32x512_8": "SRAM wrappers", "eoc_colgroup": "buffers into the partitions"}


class Failure(Exception):
    pass


def need(path):
    if not path.is_file():
        raise Failure(f"missing file {path}")
    return path


def read_report(folder):
    report = json.load(open(need(folder / "report.json")))
    figures = report.get("figures")
    if not isinstance(figures, dict):
        raise Failure(f"{folder / 'report.json'} has no figures")
    return report, figures


def read_instances(path):
    rows = {}
    with open(need(path)) as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise Failure(f"{path} lacks the columns {', '.join(missing)}")
        for row in reader:
            try:
                rows[row["instance"]] = {
                    "cell": row["cell"],
                    "internal": float(row["internal_w"]) * 1e3,
                    "switching": float(row["switching_w"]) * 1e3,
                    "leakage": float(row["leakage_w"]) * 1e3,
                    "total": float(row["total_w"]) * 1e3,
                }
            except (TypeError, ValueError):
                raise Failure(f"{path}: unreadable row for {row.get('instance')}")
    if not rows:
        raise Failure(f"{path} holds no instance")
    return rows


def read_groups(path):
    groups, clocks = {}, {}
    for line in open(need(path)):
        words = line.split()
        if len(words) >= 3 and words[0] == "GROUP":
            groups[words[2]] = words[1]
        elif len(words) >= 4 and words[0] == "CLOCK":
            clocks[words[1]] = (float(words[2]), int(words[3]))
    if "clock" not in groups.values() or not clocks:
        raise Failure(f"{path} lists no clock network or no clock")
    return groups, clocks


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    for line in open(need(path)):
        found = pattern.match(line)
        if found:
            name = re.sub(r"\\(.)", r"\1", found.group(1))
            activity[name] = (float(found.group(2)), float(found.group(3)))
    if not activity:
        raise Failure(f"{path} holds no pin activity")
    return activity


def read_macro_power(path):
    """macro_mw of the sign-off configuration and every file that it includes, and the report of each [[macro]]
    that names one."""
    adders = {}
    reports = {}
    pending = [path]
    while pending:
        current = need(pending.pop())
        config = tomllib.load(open(current, "rb"))
        adders.update(config.get("power", {}).get("macro_mw", {}))
        for macro in config.get("macro", []):
            if "report" in macro:
                reports[macro["name"]] = Path(macro["report"])
        included = config.get("include", [])
        pending.extend(Path(name) for name in ([included] if isinstance(included, str) else included))
    return adders, reports


def short(cell):
    return cell[len(KIT_PREFIX):] if cell.startswith(KIT_PREFIX) else cell


def is_kit(cell):
    return cell.startswith(KIT_PREFIX)


def add(total, row):
    for key in ("internal", "switching", "leakage", "total"):
        total[key] += row[key]
    total["count"] += 1


def new_sum():
    return {"internal": 0.0, "switching": 0.0, "leakage": 0.0, "total": 0.0, "count": 0}


def table(title, header, rows, note=None):
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    print(title)
    line = "  ".join("-" * width for width in widths)
    print(line)
    for number, row in enumerate([header] + rows):
        cells = [str(value).ljust(width) if column == 0 else str(value).rjust(width)
                 for column, (value, width) in enumerate(zip(row, widths))]
        print("  ".join(cells).rstrip())
        if number == 0:
            print(line)
    print(line)
    if note:
        print(note)
    print()


def mw(value):
    return f"{value:.3f}"


def share(part, whole):
    return f"{100 * part / whole:.1f}%" if whole else "-"


class Netlist:
    """Drivers and loads of the level's flat netlist, bit by bit."""

    def __init__(self, path, top):
        modules = {}
        read_verilog(str(need(path)), modules)
        if top not in modules:
            raise Failure(f"{path} has no module {top}")
        module = modules[top]
        self.ports = module.ports
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        self.inputs = defaultdict(dict)
        self.outputs = defaultdict(dict)
        for cell, name, connections in module.instances:
            self.cells[name] = cell
            for pin, expression in connections.items():
                nets = bits_of(expression, module.widths)
                if is_kit(cell) and pin in OUTPUT_PINS:
                    for net in nets:
                        self.driver[net] = name
                    self.outputs[name][pin] = nets[0]
                else:
                    for net in nets:
                        self.loads[net].append((name, pin))
                    self.inputs[name][pin] = nets[0]

    def clock_source(self, instance, pin):
        """The gate, mux, port or logic that the clock at a pin comes from, back through buffers."""
        net = self.inputs[instance].get(pin)
        for _ in range(200):
            if net is None:
                return ("open", instance)
            driver = self.driver.get(net)
            if driver is None:
                return ("port", net)
            cell = short(self.cells[driver])
            if GATE_CELL.match(cell):
                return ("gate", driver)
            if MUX_CELL.match(cell):
                return ("mux", driver)
            if not PASS_CELLS.match(cell):
                return ("logic", driver)
            net = self.inputs[driver].get("A")
        raise Failure(f"clock path of {instance}/{pin} does not end")


def unit_by_name(name, row):
    if PHYSICAL.match(short(row["cell"])):
        return "fill, tap and diode"
    for pattern, unit in UNITS:
        if pattern.match(name):
            return unit
    if GENERATED.match(name):
        return None
    return "other registers of the level"


def units_by_fan_out(netlist, rows, named, macros):
    """Gives each generated cell the unit that most of its loads belong to, through other generated cells."""
    memo = {}

    def unit_of(instance, depth):
        if instance in named:
            return named[instance]
        if instance in memo:
            return memo[instance]
        if depth > 400:
            return "unattributed"
        memo[instance] = "unattributed"
        votes = Counter()
        for net in netlist.outputs.get(instance, {}).values():
            if output_port(net):
                votes["buffers to output ports"] += 1
            for load, _ in netlist.loads.get(net, []):
                if load in macros:
                    votes[MACRO_LOADS.get(rows[load]["cell"], "unattributed")] += 1
                else:
                    votes[unit_of(load, depth + 1) if load in rows else "unattributed"] += 1
        votes.pop("unattributed", None)
        # Antenna loads drive nothing and count with the cell that drives them
        if not votes:
            for net in netlist.inputs.get(instance, {}).values():
                driver = netlist.driver.get(net)
                if driver in rows:
                    votes[unit_of(driver, depth + 1)] += 1
            votes.pop("unattributed", None)
        memo[instance] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0] if votes \
            else "unattributed"
        return memo[instance]

    def output_port(net):
        return netlist.ports.get(net.split("[")[0]) == "OUTPUT"

    sys.setrecursionlimit(20000)
    return {instance: unit_of(instance, 0) for instance in rows if instance not in named}


def clock_part(name, cell, level_top, rate, clock_rate, source):
    if GATE_CELL.match(cell):
        return "clock gates"
    if MUX_CELL.match(cell):
        return "clock mux"
    if "_pad_" in name:
        return "padding"
    if name == "clock_root" or name.startswith("clock_spine_"):
        return "root and spine" if level_top else "spine"
    if name.startswith("clock_tap_") or name.startswith("clock_branch_"):
        return "taps and branches" if level_top else "taps"
    if name.startswith("clock_pin_"):
        return "partition pin buffers"
    if name.startswith("clock_leaf_"):
        return "gate leaf buffers"
    if re.match(r"^u_sram_\d+_clk\d_buffer", name):
        return "SRAM clock buffers"
    if name.startswith("antload"):
        return "antenna loads"
    if name.startswith("clkbuf_"):
        if source[0] == "mux":
            return "tree builder, reg_clk side"
        if rate is not None and abs(rate - clock_rate) <= RATE_MATCH * clock_rate:
            return "tree builder, full rate"
        return "tree builder, behind a gate"
    return "other"


PART_ORDER = ["root and spine", "spine", "partition pin buffers", "taps and branches", "taps", "padding",
              "SRAM clock buffers", "clock gates", "gate leaf buffers", "tree builder, full rate",
              "tree builder, behind a gate", "tree builder, reg_clk side", "clock mux", "antenna loads", "other"]


def output_rate(activity, instance):
    for pin in sorted(OUTPUT_PINS):
        if f"{instance}.{pin}" in activity:
            return activity[f"{instance}.{pin}"][0]
    return None


def gate_class(name):
    return re.sub(r"\d+", "*", name)


def check_inputs(folder, config_path):
    report, figures = read_report(folder)
    rows = read_instances(folder / "power" / "instances.tsv")
    groups, clocks = read_groups(folder / "power" / "clocks.log")
    activity = read_activity(folder / "activity" / "activity.tcl")
    netlist = Netlist(folder / "layout" / "final.v", report.get("top"))
    for key in FIGURES:
        if not isinstance(figures.get(key), (int, float)):
            raise Failure(f"report.json has no figure {key}")
    missing = [name for name in groups if name not in rows]
    if missing:
        raise Failure(f"{len(missing)} instances of clocks.log not in instances.tsv, such as {missing[:3]}")

    # Macros' added power
    # Sign-off adds macro_mw to each instance of a macro, and a hardened block's own run to each of its copies.
    macros = {name for name, row in rows.items() if not is_kit(row["cell"])}
    config = config_path or Path("signoff") / f"{report.get('name')}.toml"
    adders, reports = read_macro_power(config) if macros and (config_path or config.is_file()) else ({}, {})
    added = {}
    for name in macros:
        cell = rows[name]["cell"]
        # A hardened block's own run is the report that the configuration names, else the folder beside this one
        block = reports.get(cell, folder.parent / cell / "report.json")
        if cell in adders:
            added[name] = float(adders[cell])
        elif block.is_file():
            added[name] = float(json.load(open(block))["figures"]["power_mw"])
        else:
            raise Failure(f"no power for macro {name} ({cell}): no macro_mw in {config} and no {block}")
    return report, figures, rows, groups, clocks, activity, netlist, macros, added


def class_of(name, row, groups, macros):
    if name in macros:
        return "macros, Liberty"
    if groups.get(name) in ("clock", "sequential"):
        return "clock network" if groups[name] == "clock" else "sequential"
    if PHYSICAL.match(short(row["cell"])):
        return "fill, tap and diode"
    return "combinational"


def class_tables(rows, groups, macros, added, figures, failures):
    classes = defaultdict(new_sum)
    for name, row in rows.items():
        add(classes[class_of(name, row, groups, macros)], row)
    everything = new_sum()
    for total in classes.values():
        for key in everything:
            everything[key] += total[key]
    whole = everything["total"] + sum(added.values())

    body = []
    for kind in ("clock network", "sequential", "combinational", "fill, tap and diode", "macros, Liberty"):
        if kind in classes:
            total = classes[kind]
            body.append([kind, total["count"], mw(total["internal"]), mw(total["switching"]),
                         mw(total["leakage"]), mw(total["total"]), share(total["total"], whole)])
    for cell, count in sorted(Counter(rows[name]["cell"] for name in added).items()):
        value = sum(added[name] for name in added if rows[name]["cell"] == cell)
        body.append([f"macros, added ({short(cell)})", count, "", "", "", mw(value), share(value, whole)])
    body.append(["total", everything["count"], mw(everything["internal"]), mw(everything["switching"]),
                 mw(everything["leakage"]), mw(whole), "100.0%"])
    table("Power by class", ["class", "cells", "internal mW", "switching mW", "leakage mW", "total mW", "share"],
          body, "Added macro power is the configuration's macro_mw per instance and a hardened block's own run, "
          "as sign-off adds them.")

    sums = [
        ("clock network", classes["clock network"]["total"], "clock_power_mw"),
        ("sequential", classes["sequential"]["total"], "sequential_power_mw"),
        ("combinational with fill, tap and diode",
         classes["combinational"]["total"] + classes["fill, tap and diode"]["total"], "combinational_power_mw"),
        ("macros, with added power", classes["macros, Liberty"]["total"] + sum(added.values()), "macro_power_mw"),
        ("internal", everything["internal"], "internal_power_mw"),
        ("switching", everything["switching"], "switching_power_mw"),
        ("leakage", everything["leakage"], "leakage_power_mw"),
        ("total", whole, "power_mw"),
    ]
    body = []
    for label, value, key in sums:
        reference = figures[key]
        relative = abs(value - reference) / abs(reference) if reference else abs(value - reference)
        body.append([label, key, f"{value:.4f}", f"{reference:.4f}", f"{100 * relative:.3f}%"])
        if relative > TOLERANCE:
            failures.append(f"{label}: {value:.4f} mW against {key} {reference:.4f} mW")
    table("Sums against report.json", ["sum", "figure", "here mW", "report mW", "difference"], body)
    return classes, whole


def unit_table(rows, groups, macros, added, netlist, level_top, whole):
    named = {}
    for name, row in rows.items():
        unit = unit_by_name(name, row)
        if unit is not None:
            named[name] = unit
    assigned = units_by_fan_out(netlist, rows, named, macros)
    by_name = defaultdict(new_sum)
    by_fan_out = defaultdict(new_sum)
    kinds = defaultdict(lambda: defaultdict(float))
    for name, row in rows.items():
        unit = named.get(name) or assigned[name]
        add(by_name[named.get(name, "generated cells")], row)
        add(by_fan_out[unit], row)
        kind = class_of(name, row, groups, macros)
        kinds[unit][kind if kind in ("clock network", "sequential") else "other"] += row["total"]
    for name, value in added.items():
        by_name[named[name]]["total"] += value
        by_fan_out[named[name]]["total"] += value
        kinds[named[name]]["other"] += value

    order = sorted(set(by_name) | set(by_fan_out), key=lambda unit: -by_fan_out[unit]["total"])
    central = [unit for unit in order if unit in CENTRAL_BLOCK]
    if central and level_top:
        together = "central block, together"
        by_name[together] = {key: sum(by_name[unit][key] for unit in central) for key in new_sum()}
        by_fan_out[together] = {key: sum(by_fan_out[unit][key] for unit in central) for key in new_sum()}
        kinds[together] = {kind: sum(kinds[unit][kind] for unit in central)
                           for kind in ("clock network", "sequential", "other")}
        order.append(together)
    body = []
    for unit in order:
        body.append([unit, by_name[unit]["count"], mw(by_name[unit]["total"]), by_fan_out[unit]["count"],
                     mw(kinds[unit]["clock network"]), mw(kinds[unit]["sequential"]), mw(kinds[unit]["other"]),
                     mw(by_fan_out[unit]["total"]), share(by_fan_out[unit]["total"], whole)])
    table("Power by unit", ["unit", "named cells", "named mW", "cells", "clock mW", "sequential mW", "other mW",
                            "total mW", "share"], body,
          "Named: by instance name alone. The other columns add each generated cell (repair, port and hold "
          "buffers, synthesized\nlogic) to the unit that most of its loads belong to, through other generated "
          "cells. 'other' holds combinational cells\nand macros.")


def clock_table(rows, groups, activity, netlist, level_top, clock_rate, clock_total, failures):
    parts = defaultdict(new_sum)
    sizes = defaultdict(Counter)
    full = defaultdict(lambda: [0, 0.0])
    for name, group in groups.items():
        if group != "clock":
            continue
        row = rows[name]
        cell = short(row["cell"])
        source = ("cell", name)
        if PASS_CELLS.match(cell):
            source = netlist.clock_source(name, "A")
        rate = output_rate(activity, name)
        if rate is None:
            failures.append(f"no activity on the output of clock cell {name}")
        part = clock_part(name, cell, level_top, rate, clock_rate, source)
        add(parts[part], row)
        sizes[part][cell] += 1
        if rate is not None and abs(rate - clock_rate) <= RATE_MATCH * clock_rate:
            full[part][0] += 1
            full[part][1] += row["total"]

    body = []
    for part in PART_ORDER + sorted(set(parts) - set(PART_ORDER)):
        if part in parts:
            total = parts[part]
            counts = ", ".join(f"{cell} {count}" for cell, count in
                               sorted(sizes[part].items(), key=lambda item: (-item[1], item[0])))
            body.append([part, total["count"], counts, mw(total["internal"]), mw(total["switching"]),
                         mw(total["total"]), share(total["total"], clock_total),
                         f"{full[part][0]}/{total['count']}", share(full[part][1], total["total"])])
    everything = new_sum()
    for total in parts.values():
        for key in everything:
            everything[key] += total[key]
    body.append(["clock network", everything["count"], "", mw(everything["internal"]), mw(everything["switching"]),
                 mw(everything["total"]), share(everything["total"], clock_total),
                 f"{sum(value[0] for value in full.values())}/{everything['count']}",
                 share(sum(value[1] for value in full.values()), everything["total"])])
    table("Clock network by part", ["part", "cells", "cells by size", "internal mW", "switching mW", "total mW",
                                    "share", "full rate", "full-rate power"], body,
          f"A cell runs at full rate when its output toggles within {RATE_MATCH:.0%} of {clock_rate:.4g}/s in "
          "the workload. Switching includes the nets that the cell drives.")


def gate_table(rows, groups, activity, netlist, macros, clock_rate, failures):
    gates = defaultdict(list)
    for name, row in rows.items():
        if GATE_CELL.match(short(row["cell"])):
            gclk = activity.get(f"{name}.GCLK")
            enable = activity.get(f"{name}.GATE")
            if gclk is None or enable is None:
                failures.append(f"no activity on {name}.GCLK or {name}.GATE")
                continue
            gates[gate_class(name)].append((gclk[0] / clock_rate, enable[1]))

    domains = defaultdict(lambda: [0, 0.0])
    for name, row in rows.items():
        if groups.get(name) != "sequential" or name in macros:
            continue
        if "CLK" not in netlist.inputs.get(name, {}):
            failures.append(f"flop {name} has no CLK pin in the netlist")
            continue
        kind, source = netlist.clock_source(name, "CLK")
        if kind == "gate":
            domain = gate_class(source)
        elif kind == "mux":
            domain = "behind the clock mux (reg_clk in func)"
        elif kind == "port":
            domain = f"free-running on {source}"
        else:
            domain = f"clocked from {kind} {source}"
            failures.append(f"flop {name} is clocked from {kind} {source}")
        domains[domain][0] += 1
        domains[domain][1] += row["total"]

    flop_power = sum(value[1] for value in domains.values())
    flop_count = sum(value[0] for value in domains.values())
    body = []
    for name, members in sorted(gates.items()):
        duties = [duty for duty, _ in members]
        enables = [enable for _, enable in members]
        flops, power = domains.get(name, [0, 0.0])
        body.append([name, len(members), f"{sum(duties) / len(duties):.4f}",
                     f"{min(duties):.4f} to {max(duties):.4f}", f"{sum(enables) / len(enables):.4f}", flops,
                     mw(power), f"{1e3 * power / flops:.2f}" if flops else "-", share(power, flop_power)])
    for name in sorted(domain for domain in domains if domain not in gates):
        flops, power = domains[name]
        body.append([name, "", "", "", "", flops, mw(power), f"{1e3 * power / flops:.2f}", share(power, flop_power)])
    body.append(["all flops", sum(len(members) for members in gates.values()), "", "", "", flop_count,
                 mw(flop_power), f"{1e3 * flop_power / flop_count:.2f}" if flop_count else "-", "100.0%"])
    gated_power = sum(power for name, (_, power) in domains.items() if name in gates)
    gated_flops = sum(flops for name, (flops, _) in domains.items() if name in gates)
    table("Clock gates and the flops behind them", ["gate class or clock", "gates", "enable duty", "range",
                                                    "GATE duty", "flops", "sequential mW", "uW per flop", "share"],
          body, f"Enable duty is the GCLK toggle rate over {clock_rate:.4g}/s, GATE duty the enable pin's high "
          f"time. Gated flops: {gated_flops} of {flop_count}\n({share(gated_flops, flop_count)}), with "
          f"{share(gated_power, flop_power)} of the flops' power. A flop's power is its whole internal and output "
          "switching power,\nof which the clock pin's part is not given separately.")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=Path, help="sign-off output folder of one level, such as build/signoff/eoc_top")
    parser.add_argument("--config", type=Path,
                        help="sign-off configuration for macro_mw (default: signoff/NAME.toml, if it exists)")
    args = parser.parse_args()
    try:
        report, figures, rows, groups, clocks, activity, netlist, macros, added = \
            check_inputs(args.folder, args.config)
    except (Failure, OSError, ValueError, KeyError, tomllib.TOMLDecodeError) as error:
        print(f"FAIL {error}")
        return 1

    failures = []
    level = report.get("name")
    level_top = bool(macros)
    clock_port = max(clocks, key=lambda name: clocks[name][1])
    # The timer gives the period in seconds
    period = clocks[clock_port][0]
    clock_rate = 2 / period
    if clock_port in activity and abs(activity[clock_port][0] - clock_rate) > RATE_MATCH * clock_rate:
        failures.append(f"{clock_port} toggles at {activity[clock_port][0]:.4g}/s in the workload, "
                        f"not {clock_rate:.4g}/s")
    print(f"{level}: power at the workload, from {args.folder}")
    print(f"{clock_port}: {1e9 * period:.3f} ns, {clock_rate:.4g} transitions/s\n")

    classes, whole = class_tables(rows, groups, macros, added, figures, failures)
    unit_table(rows, groups, macros, added, netlist, level_top, whole)
    clock_table(rows, groups, activity, netlist, level_top, clock_rate, classes["clock network"]["total"], failures)
    gate_table(rows, groups, activity, netlist, macros, clock_rate, failures)

    for failure in failures[:20]:
        print(f"FAIL {failure}")
    print(f"power breakdown {level}:", "FAIL" if failures else
          f"PASS, every sum within {TOLERANCE:.1%} of report.json")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
