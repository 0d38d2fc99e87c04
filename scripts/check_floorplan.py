#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of the plan."""

import argparse
import glob
import os
import re
import sys

PARTITION_WIDTH = 3500.0
PARTITION_PITCH = 3520.0
PARTITION_X0 = 10.0
TOP_WIDTH = 14080.0
COLUMN_SLOT = 110.0
COLUMNS_PER_GROUP = 32
UTILIZATION_TARGET = 54.0
UTILIZATION_TOLERANCE = 2.0
SRAM_GAP = 60.0
SRAM_MASTER = "sky130_sram_2kbyte_1rw1r_32x512_8"
BOTTOM_CENTRE_SPAN = 400.0
BUS_RE = re.compile(r"^(\w+)\[(\d+)\]$")


class Failures:
    def __init__(self):
        self.items = []

    def check(self, condition, text):
        if not condition:
            self.items.append(text)


def read_lef_sizes(paths):
    sizes = {}
    classes = {}
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[0] == "CLASS":
                    classes[macro] = " ".join(words[1:]).rstrip(" ;")
                elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes, classes


def read_def(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]

    components = {}
    section = re.search(r"\nCOMPONENTS \d+ ;(.*?)\nEND COMPONENTS", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            found = re.search(r"-\s+(\S+)\s+(\S+)", entry)
            if not found:
                continue
            place = re.search(r"\+\s+(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", entry)
            if place:
                location = (float(place.group(2)) / units, float(place.group(3)) / units, place.group(4), place.group(1))
            else:
                location = None
            components[found.group(1).replace("\\", "")] = (found.group(2), location)

    pins = {}
    section = re.search(r"\nPINS \d+ ;(.*?)\nEND PINS", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            found = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
            if not found or re.search(r"\+\s+USE\s+(POWER|GROUND)", entry) or "+ SPECIAL" in entry:
                continue
            layer = re.search(r"\+\s+LAYER\s+(\S+)", entry)
            place = re.search(r"\+\s+(PLACED|FIXED)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
            location = (float(place.group(2)) / units, float(place.group(3)) / units) if place else None
            pins[found.group(1).replace("\\", "")] = (layer.group(1) if layer else None, location)

    blockages = len(re.findall(r"\n\s*-\s+PLACEMENT", text))
    return die, components, pins, blockages


def read_settings(path):
    settings = {}
    for line in open(path):
        found = re.match(r"\s*set\s+(?:::)?(\w+)\s+(\S+)", line)
        if found:
            settings[found.group(1)] = found.group(2).strip("\"{}")
    return settings


def edge_of(location, die):
    x, y = location
    distance = {"left": x - die[0], "right": die[2] - x, "bottom": y - die[1], "top": die[3] - y}
    return min(distance, key=distance.get)


def utilization(components, sizes, classes, die):
    core_area = (die[2] - die[0]) * (die[3] - die[1])
    used = 0.0
    for master, location in components.values():
        kind = classes.get(master, "")
        if master not in sizes or kind.startswith("CORE SPACER") or "DECAP" in master or "fill" in master:
            continue
        width, height = sizes[master]
        used += width * height
    return 100.0 * used / core_area


def check_column_pins(pins, die, failures, x_offset, width_name):
    for name, (layer, location) in pins.items():
        found = BUS_RE.match(name)
        if not found or found.group(1) not in ("col_valid", "col_ready", "col_data"):
            continue
        bit = int(found.group(2))
        column = bit // 37 if found.group(1) == "col_data" else bit
        local = column % COLUMNS_PER_GROUP
        group = column // COLUMNS_PER_GROUP
        failures.check(location is not None, f"{name}: not placed")
        if location is None:
            continue
        failures.check(edge_of(location, die) == "top", f"{name}: not on the top edge")
        failures.check(layer == "met2", f"{name}: on {layer}, not met2")
        slot_left = x_offset(group) + local * COLUMN_SLOT
        failures.check(slot_left <= location[0] <= slot_left + COLUMN_SLOT,
                       f"{name}: x = {location[0]:.2f} outside the {width_name} slot {slot_left:.0f} to {slot_left + COLUMN_SLOT:.0f}")


def check_bottom_pins(pins, die, failures):
    centre = (die[0] + die[2]) / 2
    for name, (layer, location) in pins.items():
        base = BUS_RE.match(name).group(1) if BUS_RE.match(name) else name
        if base.startswith("col_") or location is None:
            continue
        failures.check(edge_of(location, die) == "bottom", f"{name}: not on the bottom edge")
        failures.check(abs(location[0] - centre) <= BOTTOM_CENTRE_SPAN / 2,
                       f"{name}: x = {location[0]:.1f} more than {BOTTOM_CENTRE_SPAN / 2:.0f} um from the centre")


def check_colgroup(args, failures):
    sizes, classes = read_lef_sizes(args.lef)
    die, components, pins, _ = read_def(args.def_file)
    width = die[2] - die[0]
    failures.check(abs(width - PARTITION_WIDTH) < 0.01, f"width {width:.2f} um, not {PARTITION_WIDTH}")

    placed = [name for name, (master, location) in components.items() if location is None]
    failures.check(not placed, f"{len(placed)} cells unplaced")
    used = utilization(components, sizes, classes, die)
    failures.check(abs(used - UTILIZATION_TARGET) <= UTILIZATION_TOLERANCE,
                   f"utilization {used:.1f}%, target {UTILIZATION_TARGET}% +- {UTILIZATION_TOLERANCE}")
    print(f"utilization {used:.1f}%")

    check_column_pins(pins, die, failures, lambda group: die[0], "column")
    check_bottom_pins(pins, die, failures)

    settings = read_settings(args.settings)
    failures.check(settings.get("max_routing_layer") == "met4",
                   f"max_routing_layer is {settings.get('max_routing_layer')}, not met4")

    scan_flops = [name for name, (master, _) in components.items() if "__sdf" in master]
    plain_flops = [name for name, (master, _) in components.items() if re.search(r"__df[rsx]", master)]
    failures.check(not plain_flops, f"{len(plain_flops)} flops without scan, for example {plain_flops[:3]}")
    print(f"scan flops {len(scan_flops)}")


def check_top(args, failures):
    sizes, classes = read_lef_sizes(args.lef)
    die, components, pins, blockages = read_def(args.def_file)
    width = die[2] - die[0]
    failures.check(abs(width - TOP_WIDTH) < 0.01, f"width {width:.2f} um, not {TOP_WIDTH}")

    for group in range(4):
        name = f"u_colgroup_{group}"
        failures.check(name in components, f"{name}: missing")
        if name not in components:
            continue
        master, location = components[name]
        x, y, orient, status = location
        failures.check(orient == "N", f"{name}: orientation {orient}, not R0")
        failures.check(abs(x - (PARTITION_X0 + PARTITION_PITCH * group)) < 0.01, f"{name}: x = {x}")
        top_edge = y + sizes[master][1]
        failures.check(0 <= die[3] - top_edge <= 10.0, f"{name}: top edge {die[3] - top_edge:.2f} um under the die's")

    srams = sorted((location[0], name) for name, (master, location) in components.items() if master == SRAM_MASTER)
    failures.check(len(srams) == 4, f"{len(srams)} SRAMs, not 4")
    for x, name in srams:
        orient = components[name][1][2]
        failures.check(orient == "FS", f"{name}: orientation {orient}, not MX")
    if len(srams) == 4:
        sram_width = sizes[SRAM_MASTER][0]
        for left, right in ((0, 1), (2, 3)):
            gap = srams[right][0] - srams[left][0] - sram_width
            failures.check(abs(gap - SRAM_GAP) < 1.0, f"gap between {srams[left][1]} and {srams[right][1]} is {gap:.1f} um")
        for group, (x, name) in enumerate(srams):
            failures.check(f"_{group}" in name, f"{name} is SRAM {group} from the left")
    failures.check(blockages > 0, "no placement blockage in the SRAM gaps")

    check_column_pins(pins, die, failures, lambda group: PARTITION_X0 + PARTITION_PITCH * group, "partition")
    check_bottom_pins(pins, die, failures)

    settings = read_settings(args.settings)
    failures.check(settings.get("max_routing_layer") == "met5",
                   f"max_routing_layer is {settings.get('max_routing_layer')}, not met5")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["colgroup", "top"])
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    args.lef = [path for pattern in args.lef for path in sorted(glob.glob(os.path.expandvars(pattern)))]

    failures = Failures()
    if args.level == "colgroup":
        check_colgroup(args, failures)
    else:
        check_top(args, failures)

    for item in failures.items:
        print(f"FAIL {item}")
    print("floorplan check", "FAIL" if failures.items else "PASS")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
