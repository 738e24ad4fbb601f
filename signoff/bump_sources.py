# ============================================================================
# bump_sources.py : supply feed points under the bump array
# ============================================================================
"""python3 signoff/bump_sources.py [--check] [--centred COLUMNSxROWS] LAYOUT.def CONFIG.toml

Bumps stand on a 50 um grid over the block, the first half a pitch in from
the lower left corner of the core rows, or with --centred an array of the
given columns and rows centred on the core rows, with VDD and VSS
alternating as on a checkerboard (VDD where column plus row is even). Each bump of a net feeds
the M9 straps of that net that pass under its 16 um pad, at the height of
the bump. A bump with no such strap feeds the nearest one. The lines
sources.VDD and sources.VSS of the configuration are rewritten, or with
--check compared, in which case a difference exits with 1.
"""

import re
import sys

PITCH_UM = 50.0
PAD_UM = 16.0
LAYER = "M9"
NETS = ("VDD", "VSS")


def read_def(path):
    """Die, core rows' corners and {net: [(x0, y0, x1, y1)]} of the straps, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    rows = [(float(x) / units, float(y) / units) for x, y in re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+(-?\d+)", text, re.M)]
    if not rows:
        sys.exit(f"{path}: no ROW statements")
    corner = (min(x for x, _ in rows), min(y for _, y in rows))
    # The far corner: the east end of the longest row, and the top of the
    # highest row, one row height above its origin
    runs = re.findall(r"^\s*ROW\s+\S+\s+\S+\s+(-?\d+)\s+-?\d+\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\d+)", text, re.M)
    heights = sorted({y for _, y in rows})
    row_height = min(upper - lower for lower, upper in zip(heights, heights[1:]))
    far = (max((int(x) + int(across) * int(step)) / units for x, across, step in runs), heights[-1] + row_height)
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        sys.exit(f"{path}: no SPECIALNETS")
    straps = {net: [] for net in NETS}
    for block in re.split(r"^\s*-\s+", section.group(1), flags=re.M)[1:]:
        net = block.split()[0]
        if net not in straps:
            continue
        for layer, width, points in re.findall(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)[^(]*((?:\(\s*[-\d*]+\s+[-\d*]+(?:\s+[-\d*]+)?\s*\)\s*)+)", block):
            if layer != LAYER:
                continue
            half = float(width) / units / 2
            corners, last = [], None
            for x, y in re.findall(r"\(\s*([-\d*]+)\s+([-\d*]+)", points):
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                corners.append((x, y))
                last = (x, y)
            for (xa, ya), (xb, yb) in zip(corners, corners[1:]):
                straps[net].append((min(xa, xb) - half, min(ya, yb) - half, max(xa, xb) + half, max(ya, yb) + half))
        for x0, y0, x1, y1 in re.findall(r"RECT\s+" + LAYER + r"\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", block):
            straps[net].append(tuple(float(value) / units for value in (x0, y0, x1, y1)))
    for net, found in straps.items():
        if not found:
            sys.exit(f"{path}: no {LAYER} straps on {net}")
    return die, corner, far, straps


def bump_centres(low, high, count):
    """Bump centres along one axis of the core rows: from half a pitch in up
    to the die's edge, or count of them centred."""
    if count is None:
        return [low + PITCH_UM / 2 + index * PITCH_UM for index in range(int((high - low) // PITCH_UM) + 2)]
    first = low + (high - low - (count - 1) * PITCH_UM) / 2
    return [first + index * PITCH_UM for index in range(count)]


def feed_points(die, corner, far, straps, array):
    points = {net: [] for net in NETS}
    xs, ys = (bump_centres(corner[axis], far[axis], array and array[axis]) for axis in (0, 1))
    for column, x in enumerate(xs):
        if x >= die[2]:
            break
        for row, y in enumerate(ys):
            if y >= die[3]:
                break
            net = NETS[(column + row) % 2]
            crossing = [box for box in straps[net] if box[1] <= y <= box[3]]
            under = [box for box in crossing if box[0] <= x + PAD_UM / 2 and box[2] >= x - PAD_UM / 2]
            if not under and crossing:
                under = [min(crossing, key=lambda box: abs((box[0] + box[2]) / 2 - x))]
            points[net] += [(round((box[0] + box[2]) / 2, 3), round(y, 3)) for box in under]
    for net, found in points.items():
        if not found:
            sys.exit(f"no bump of {net} reaches a {LAYER} strap")
    return points


def main():
    arguments = sys.argv[1:]
    check = "--check" in arguments
    arguments = [word for word in arguments if word != "--check"]
    array = None
    if "--centred" in arguments:
        at = arguments.index("--centred")
        shape = re.fullmatch(r"(\d+)x(\d+)", arguments[at + 1] if at + 1 < len(arguments) else "")
        if not shape:
            sys.exit(__doc__)
        array = (int(shape.group(1)), int(shape.group(2)))
        del arguments[at:at + 2]
    if len(arguments) != 2:
        sys.exit(__doc__)
    layout, config = arguments
    points = feed_points(*read_def(layout), array)
    text = open(config).read()
    updated = text
    for net in NETS:
        line = f"sources.{net} = [" + ", ".join(f'["{LAYER}", {x:g}, {y:g}]' for x, y in sorted(set(points[net]))) + "]"
        updated, count = re.subn(rf"^sources\.{net}\s*=.*$", line, updated, flags=re.M)
        if count != 1:
            sys.exit(f"{config}: expected one line sources.{net}")
    if check:
        if updated != text:
            sys.exit(f"{config}: the feed points differ from those of {layout}")
        return
    open(config, "w").write(updated)
    print(f"{config}: " + ", ".join(f"{len(set(points[net]))} points on {net}" for net in NETS))


if __name__ == "__main__":
    main()
