"""Moves each pin's own shapes near the pin out of a block abstract's obstructions and into the pin.

The abstract of the routed partition keeps its real shapes within 2 um of the edges, merged into obstruction
rectangles of no net. Those rectangles take in the partition's own wire into each pin, so the top's router keeps
its wire to the pin spaced from that wire of the same net and cannot reach the pin within the spacing rule (met2
spacing at column pins of partitions 0 and 1 in the first top routes on the clock spine). This script reads the
routed partition's DEF, takes the met2 shapes of each signal pin's net (segments, patches and vias) that touch
the pin, clips them to 1 um about it, adds them to the pin's port and cuts them out of the obstructions, which the abstract writes
unmerged (no bloat), so that each obstruction is a real shape. The top's router then keeps its wire either on
these shapes or spaced from them, which the merged layout's spacing rule needs (taken out of the obstructions
alone, they were hidden, and the first merged layout broke met2 spacing at 197 places beside the pins).

Usage: abstract_pin_windows.py TECH.lef BLOCK.def IN.lef OUT.lef
"""

import re
import sys

LAYER = "met2"
HALF_WIDTH = 0.07  # met2 default wire, 0.14 um
# Reach of a pin's own shapes that join its port, beyond the pin's rectangle, um. Deeper ones stay obstructions,
# so that the top's router does not look for the pin inside the closed part of the block.
REACH_X = 0.3
REACH_Y = 1.0


def subtract(rect, cut):
    """Parts of rect (x1, y1, x2, y2) outside cut."""
    x1, y1, x2, y2 = rect
    cx1, cy1, cx2, cy2 = cut
    if cx1 >= x2 or cx2 <= x1 or cy1 >= y2 or cy2 <= y1:
        return [rect]
    parts = []
    if y1 < cy1:
        parts.append((x1, y1, x2, cy1))
    if cy2 < y2:
        parts.append((x1, cy2, x2, y2))
    my1, my2 = max(y1, cy1), min(y2, cy2)
    if x1 < cx1:
        parts.append((x1, my1, cx1, my2))
    if cx2 < x2:
        parts.append((cx2, my1, x2, my2))
    return parts


def clip(rect, window):
    """rect cut to window, or None where they do not overlap."""
    x1, y1 = max(rect[0], window[0]), max(rect[1], window[1])
    x2, y2 = min(rect[2], window[2]), min(rect[3], window[3])
    if x2 - x1 > 1e-6 and y2 - y1 > 1e-6:
        return (x1, y1, x2, y2)
    return None


def touches(a, b):
    return a[0] <= b[2] and b[0] <= a[2] and a[1] <= b[3] and b[1] <= a[3]


def via_shapes(tech_lef):
    """{via: [rect]} of each technology via's shapes on the layer, relative to its origin."""
    shapes = {}
    for via in re.finditer(r"\nVIA (\S+)[^\n]*\n(.*?)\nEND \1", open(tech_lef).read(), re.S):
        layer = None
        for line in via.group(2).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found and layer == LAYER:
                shapes.setdefault(via.group(1), []).append(tuple(map(float, found.groups())))
    return shapes


def pin_wires(def_text, vias):
    """{pin: [rect]} of the shapes on the layer of each net that has a PIN, in microns: wire segments, patches
    and the layer's part of technology vias."""
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", def_text).group(1))
    start = def_text.index("\nNETS ")
    body = def_text[start:def_text.index("\nEND NETS", start)]
    wires = {}
    for net in re.finditer(r"\n    - (\S+) (.*?);", body, re.S):
        pins = re.findall(r"\( PIN (\S+) \)", net.group(2))
        if not pins:
            continue
        rects = []
        for element in re.split(r"\+ ROUTED |\bNEW ", net.group(2))[1:]:
            tokens = element.split()
            layer = tokens[0]
            points = []
            last_x = last_y = None
            for x, y in re.findall(r"\( (\S+) (\S+)(?: \S+)? \)", element.split(" RECT ")[0]):
                last_x = last_x if x == "*" else float(x) / units
                last_y = last_y if y == "*" else float(y) / units
                points.append((last_x, last_y))
            patch = re.search(r"RECT \( (\S+) (\S+) (\S+) (\S+) \)", element)
            via = re.search(r"\) (\w+)\s*$", element.split(" RECT ")[0].strip())
            if patch and layer == LAYER and points:
                x, y = points[0]
                dx1, dy1, dx2, dy2 = (float(value) / units for value in patch.groups())
                rects.append((x + dx1, y + dy1, x + dx2, y + dy2))
            elif via and points:
                x, y = points[-1]
                for vx1, vy1, vx2, vy2 in vias.get(via.group(1), []):
                    rects.append((x + vx1, y + vy1, x + vx2, y + vy2))
            if layer == LAYER and not patch:
                for (ax, ay), (bx, by) in zip(points, points[1:]):
                    rects.append((min(ax, bx) - HALF_WIDTH, min(ay, by) - HALF_WIDTH,
                                  max(ax, bx) + HALF_WIDTH, max(ay, by) + HALF_WIDTH))
        for pin in pins:
            wires.setdefault(pin, []).extend(rects)
    return wires


def main(tech_lef, def_file, source, target):
    wires = pin_wires(open(def_file).read(), via_shapes(tech_lef))
    text = open(source).read()
    added = {}
    cuts = []
    for pin in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        if "USE SIGNAL" not in pin.group(2):
            continue
        name = pin.group(1).replace("\\", "")
        layer = None
        shapes = []
        for line in pin.group(2).splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found and layer == LAYER:
                shapes.append(tuple(map(float, found.groups())))
        own = []
        for rect in wires.get(name, []):
            for shape in shapes:
                if touches(rect, shape):
                    clipped = clip(rect, (shape[0] - REACH_X, shape[1] - REACH_Y, shape[2] + REACH_X,
                                          shape[3] + REACH_Y))
                    if clipped and clipped not in own:
                        own.append(clipped)
        if own:
            added[pin.group(1)] = own
            cuts.extend(own)
    if not added:
        sys.exit("abstract_pin_windows: no pin of %s has a wire of its own in %s" % (source, def_file))

    # The pins' ports take them
    def add_port(match):
        own = added.get(match.group(1))
        if not own:
            return match.group(0)
        rects = "".join("\n        RECT  %.3f %.3f %.3f %.3f ;" % rect for rect in own)
        return match.group(0).replace("\n      LAYER %s ;" % LAYER, "\n      LAYER %s ;%s" % (LAYER, rects), 1)
    text = re.sub(r"\n  PIN (\S+)\n.*?\n  END \1", add_port, text, flags=re.S)

    # The obstructions lose them
    start = text.find("\n  OBS\n")
    end = text.find("\n  END\n", start)
    if start < 0 or end < 0:
        sys.exit("abstract_pin_windows: no obstructions in %s" % source)
    out = []
    layer = None
    opened = 0
    for line in text[start:end].split("\n"):
        found = re.match(r"\s*LAYER (\S+) ;", line)
        if found:
            layer = found.group(1)
        found = re.match(r"(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
        if not found or layer != LAYER:
            out.append(line)
            continue
        rect = tuple(map(float, found.groups()[1:]))
        parts = [rect]
        for cut in cuts:
            parts = [part for piece in parts for part in subtract(piece, cut)]
        if parts != [rect]:
            opened += 1
        for x1, y1, x2, y2 in parts:
            if x2 - x1 > 1e-6 and y2 - y1 > 1e-6:
                out.append("%sRECT  %.3f %.3f %.3f %.3f ;" % (found.group(1), x1, y1, x2, y2))
    with open(target, "w") as handle:
        handle.write(text[:start] + "\n".join(out) + text[end:])
    print("abstract_pin_windows: %d shapes of %d pins moved from %d obstruction rectangles into the pins" %
          (len(cuts), len(added), opened))


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit(__doc__)
    main(*sys.argv[1:])
