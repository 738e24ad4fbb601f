#!/usr/bin/env python3
# ============================================================================
# lef_regions.py : an ECO layout held within a released abstract
# ============================================================================
"""Usage:
  lef_regions.py keepout RELEASED.lef LAYER:MARGIN,... OUT.txt
  lef_regions.py within RELEASED.lef NEW.lef

keepout writes, for each named layer, rectangles of the die that the
released abstract leaves free of obstruction, one 'LAYER X1 Y1 X2 Y2' line
each in um, where an ECO must add no metal. Each free piece is shrunk by
its layer's margin, so that no wire of the released layout, which may run
along the obstruction's edge, comes nearer to a rectangle than that. within holds a new abstract to
the released one: the same size and pins, and on every layer no obstruction
outside the released obstruction. It exits 1 on a difference and 2 when a
file cannot be read.
"""

import re
import sys

import klayout.db as kdb

DBU = 0.001


def give_up(message):
    print(f"lef regions: cannot run: {message}")
    sys.exit(2)


def read_abstract(path):
    try:
        text = open(path).read()
    except OSError as error:
        give_up(f"{path}: {error.strerror}")
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    if not size:
        give_up(f"{path}: no SIZE")
    pins = re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\n", text, re.M | re.S)
    obstruction = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not pins or not obstruction:
        give_up(f"{path}: no PIN or OBS section")
    regions = {}
    layer = None
    for line in obstruction.group(1).splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
            regions.setdefault(layer, kdb.Region())
        elif words[0] == "RECT" and layer and len(words) == 6:
            x1, y1, x2, y2 = (round(float(word) / DBU) for word in words[1:5])
            regions[layer].insert(kdb.Box(x1, y1, x2, y2))
        else:
            give_up(f"{path}: unread obstruction line '{line.strip()}'")
    for region in regions.values():
        region.merge()
    width, height = (float(value) for value in size.groups())
    return (width, height), dict(pins), regions


def keepout(released, margins, out):
    (width, height), _, regions = read_abstract(released)
    die = kdb.Region(kdb.Box(0, 0, round(width / DBU), round(height / DBU)))
    lines = []
    for layer, margin in margins:
        if layer not in regions:
            give_up(f"{released}: no obstruction on {layer}")
        free = (die - regions[layer]).sized(-round(margin / DBU))
        for polygon in free.decompose_trapezoids_to_region().each():
            box = polygon.bbox()
            if not polygon.is_box():
                give_up(f"{layer}: a free piece at {box} is not a rectangle")
            lines.append(f"{layer} {box.left * DBU:.3f} {box.bottom * DBU:.3f} "
                         f"{box.right * DBU:.3f} {box.top * DBU:.3f}")
        print(f"lef regions: {layer} {free.area() * DBU * DBU:.1f} um2 free in {free.count()} pieces")
    with open(out, "w") as channel:
        channel.write("\n".join(lines) + "\n")


def within(released, new):
    released_size, released_pins, released_regions = read_abstract(released)
    new_size, new_pins, new_regions = read_abstract(new)
    faults = []
    if new_size != released_size:
        faults.append(f"size {new_size} against {released_size}")
    for name in sorted(set(released_pins) | set(new_pins)):
        if released_pins.get(name) != new_pins.get(name):
            faults.append(f"pin {name} differs")
    for layer, region in sorted(new_regions.items()):
        outside = region - released_regions.get(layer, kdb.Region())
        area = outside.area() * DBU * DBU
        removed = (released_regions.get(layer, kdb.Region()) - region).area() * DBU * DBU
        print(f"lef regions: {layer} {area:.4f} um2 outside the released obstruction, "
              f"{removed:.4f} um2 of it left free")
        if not outside.is_empty():
            box = outside.bbox()
            faults.append(f"{layer} has {area:.4f} um2 outside, within "
                          f"{box.left * DBU:.3f} {box.bottom * DBU:.3f} {box.right * DBU:.3f} {box.top * DBU:.3f}")
    for fault in faults[:20]:
        print(f"lef regions: FAIL {fault}")
    if faults:
        print(f"lef regions: FAIL {len(faults)} differences")
        sys.exit(1)
    print(f"lef regions: PASS {len(new_pins)} pins equal, every obstruction within the released one")


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "keepout":
        try:
            margins = [(layer, float(margin)) for layer, margin in
                       (item.split(":") for item in sys.argv[3].split(","))]
        except ValueError:
            give_up(f"margins '{sys.argv[3]}' are not LAYER:UM pairs")
        keepout(sys.argv[2], margins, sys.argv[4])
    elif len(sys.argv) == 4 and sys.argv[1] == "within":
        within(sys.argv[2], sys.argv[3])
    else:
        give_up("usage: " + __doc__.split("Usage:")[1].split("\n\n")[0].strip())


if __name__ == "__main__":
    main()
