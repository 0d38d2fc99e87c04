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

# Compact outline of release 2.0
COMPACT_MAX_HEIGHT = 600.0
PARTITION_TOP_MARGIN = 10.0
COLGROUP_MASTER = "eoc_colgroup"
# Every write port faces the bay of its side: SRAM 0 and 2 in R180, SRAM 1 and 3 in MX, as DEF writes them
COMPACT_SRAM_ORIENTS = ("S", "FS", "S", "FS")
ORIENT_NAMES = {"N": "R0", "S": "R180", "W": "R90", "E": "R270", "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}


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


def read_bottom_pin_span(paths, macro_name):
    """Span in x of a block's signal pin shapes that touch its bottom edge, from its LEF."""
    left = right = None
    macro = pin = None
    signal = True
    for path in paths:
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ").split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif macro != macro_name:
                    continue
                elif words[0] == "PIN":
                    pin = words[1]
                    signal = not pin.startswith("col_")
                elif words[0] == "USE" and pin and words[1] in ("POWER", "GROUND"):
                    signal = False
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "RECT" and pin and signal:
                    numbers = [float(word) for word in words[1:] if word != "MASK"][-4:]
                    if min(numbers[1], numbers[3]) == 0.0:
                        low, high = min(numbers[0], numbers[2]), max(numbers[0], numbers[2])
                        left = low if left is None else min(left, low)
                        right = high if right is None else max(right, high)
    return None if left is None else (left, right)


def read_site_sizes(paths):
    sites = {}
    for path in paths:
        site = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                # A site's own definition, not a macro's "SITE name ;" reference
                if len(words) == 2 and words[0] == "SITE":
                    site = words[1]
                elif site and words and words[0] == "SIZE":
                    sites[site] = (float(words[1]), float(words[3]))
                elif site and words[:2] == ["END", site]:
                    site = None
    return sites


def read_rows_and_blockages(path):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = [(site, int(count_x) * int(count_y)) for site, count_x, count_y in
            re.findall(r"\nROW\s+\S+\s+(\S+)\s+-?\d+\s+-?\d+\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)", text)]

    blockages = []
    section = re.search(r"\nBLOCKAGES \d+ ;(.*?)\nEND BLOCKAGES", text, re.S)
    if section:
        for entry in section.group(1).split(";"):
            if not re.match(r"\s*-\s+PLACEMENT", entry):
                continue
            soft = re.search(r"\+\s+SOFT\b", entry) is not None
            point = r"\(\s*(-?\d+)\s+(-?\d+)\s*\)"
            for corners in re.findall(r"RECT\s*" + point + r"\s*" + point, entry):
                x0, y0, x1, y1 = (float(value) / units for value in corners)
                blockages.append((soft, min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
    return rows, blockages


def check_compact(args, failures):
    sizes, classes = read_lef_sizes(args.lef)
    die, components, pins, _ = read_def(args.def_file)
    width = die[2] - die[0]
    height = die[3] - die[1]
    centre = (die[0] + die[2]) / 2
    failures.check(abs(width - TOP_WIDTH) < 0.01, f"width {width:.2f} um, not {TOP_WIDTH}")
    failures.check(height <= COMPACT_MAX_HEIGHT + 0.005,
                   f"die height {height:.2f} um, over {COMPACT_MAX_HEIGHT:.0f} um")
    print(f"die {width:.2f} x {height:.2f} um")

    for master in (COLGROUP_MASTER, SRAM_MASTER):
        failures.check(master in sizes, f"no LEF size for {master}")
    if COLGROUP_MASTER not in sizes or SRAM_MASTER not in sizes:
        return
    sram_width, sram_height = sizes[SRAM_MASTER]

    # Partitions
    partition_bottoms = {}
    for group in range(4):
        name = f"u_colgroup_{group}"
        master, location = components.get(name, (None, None))
        failures.check(location is not None, f"{name}: missing or not placed")
        if location is None:
            continue
        x, y, orient, _ = location
        failures.check(orient == "N", f"{name}: orientation {ORIENT_NAMES.get(orient, orient)}, not R0")
        failures.check(abs(x - (PARTITION_X0 + PARTITION_PITCH * group)) < 0.01, f"{name}: x = {x}")
        under = die[3] - (y + sizes[COLGROUP_MASTER][1])
        failures.check(0 <= under <= PARTITION_TOP_MARGIN, f"{name}: top edge {under:.2f} um under the die's")
        partition_bottoms[group] = y
    if not partition_bottoms:
        return
    band_top = min(partition_bottoms.values())

    span = read_bottom_pin_span(args.lef, COLGROUP_MASTER)
    failures.check(span is not None, f"no bottom-edge pins of {COLGROUP_MASTER} in the LEFs")
    if span is None:
        return
    print(f"partition bottom-edge pins from x = {span[0]:.2f} to {span[1]:.2f} um of the strip")

    # SRAMs in group order from the left
    srams = sorted((location[0], name) for name, (master, location) in components.items()
                   if master == SRAM_MASTER and location is not None)
    failures.check(len(srams) == 4, f"{len(srams)} placed SRAMs, not 4")
    if len(srams) != 4:
        return
    for group, (x, name) in enumerate(srams):
        found = re.search(r"u_sram_(\d)", name)
        failures.check(found and int(found.group(1)) == group, f"{name} is SRAM {group} from the left")
        orient = components[name][1][2]
        expected = COMPACT_SRAM_ORIENTS[group]
        failures.check(orient == expected,
                       f"{name}: orientation {ORIENT_NAMES.get(orient, orient)}, not {ORIENT_NAMES[expected]}")
    print("SRAMs at x = " + ", ".join(f"{x:.1f}" for x, _ in srams))

    # Central block between SRAM 1 and SRAM 2, which are mirror images about the die's centre
    inner_right = srams[1][0] + sram_width
    inner_left = srams[2][0]
    failures.check(inner_right < centre < inner_left,
                   f"the centre x = {centre:.0f} is not between {srams[1][1]} and {srams[2][1]}")
    failures.check(abs(inner_right + inner_left - 2 * centre) < 0.01,
                   f"{srams[1][1]} ends at x = {inner_right:.2f} and {srams[2][1]} starts at x = {inner_left:.2f}, "
                   f"not mirror images about x = {centre:.0f}")
    print(f"central block {inner_left - inner_right:.1f} um wide, from x = {inner_right:.2f} to {inner_left:.2f}")
    for name, (layer, location) in pins.items():
        if name.startswith("col_") or location is None:
            continue
        failures.check(inner_right <= location[0] <= inner_left,
                       f"{name}: x = {location[0]:.1f} not under the central block")

    # Outer SRAMs clear of the inner partitions' bottom-edge pins
    pins_1 = PARTITION_X0 + PARTITION_PITCH + span[0]
    pins_2 = PARTITION_X0 + 2 * PARTITION_PITCH + span[1]
    outer_right = srams[0][0] + sram_width
    outer_left = srams[3][0]
    failures.check(outer_right < pins_1,
                   f"{srams[0][1]}: right edge x = {outer_right:.2f}, not short of partition 1's bottom-edge pins "
                   f"from x = {pins_1:.2f}")
    failures.check(outer_left > pins_2,
                   f"{srams[3][1]}: left edge x = {outer_left:.2f}, not clear of partition 2's bottom-edge pins "
                   f"up to x = {pins_2:.2f}")
    print(f"outer SRAMs {pins_1 - outer_right:.1f} and {outer_left - pins_2:.1f} um from the inner partitions' pins")

    # Upper band: SRAMs under the partitions, soft blockages over each SRAM
    rows, blockages = read_rows_and_blockages(args.def_file)
    for x, name in srams:
        sram_top = components[name][1][1] + sram_height
        failures.check(sram_top < band_top,
                       f"{name}: top edge y = {sram_top:.2f} not under the partitions' bottom edge y = {band_top:.2f}")
        covered = any(soft and x0 <= x + 0.005 and x1 >= x + sram_width - 0.005 and y0 <= sram_top + 0.005
                      and y1 >= band_top - 0.005 for soft, x0, y0, x1, y1 in blockages)
        failures.check(covered, f"{name}: no soft placement blockage over the band from y = {sram_top:.2f} "
                                f"to {band_top:.2f}")
    print(f"upper band {band_top - max(components[name][1][1] for _, name in srams) - sram_height:.2f} um")

    check_column_pins(pins, die, failures, lambda group: PARTITION_X0 + PARTITION_PITCH * group, "partition")
    check_bottom_pins(pins, die, failures)

    settings = read_settings(args.settings)
    failures.check(settings.get("max_routing_layer") == "met5",
                   f"max_routing_layer is {settings.get('max_routing_layer')}, not met5")

    # Standard cells over the rows' area, without fill, decap and macros
    sites = read_site_sizes(args.lef)
    missing = sorted({site for site, _ in rows if site not in sites})
    failures.check(rows and not missing, f"rows missing or on sites without a LEF size: {missing}")
    if rows and not missing:
        row_area = sum(count * sites[site][0] * sites[site][1] for site, count in rows)
        cell_area = sum(sizes[master][0] * sizes[master][1] for master, _ in components.values()
                        if master in sizes and not classes.get(master, "").startswith(("BLOCK", "CORE SPACER")))
        print(f"utilization {100.0 * cell_area / row_area:.1f}% of the rows")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=["colgroup", "top", "compact"])
    parser.add_argument("def_file")
    parser.add_argument("settings")
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()
    args.lef = [path for pattern in args.lef for path in sorted(glob.glob(os.path.expandvars(pattern)))]

    failures = Failures()
    if args.level == "colgroup":
        check_colgroup(args, failures)
    elif args.level == "top":
        check_top(args, failures)
    else:
        check_compact(args, failures)

    for item in failures.items:
        print(f"FAIL {item}")
    print("floorplan check", "FAIL" if failures.items else "PASS")
    return 1 if failures.items else 0


if __name__ == "__main__":
    sys.exit(main())
