#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : DRC windows checked by sign-off runs
# ============================================================================

import argparse
import glob
import math
import os
import re
import sys

WINDOW_UM = 10.0


def give_up(message):
    print(f"drc windows: cannot run: {message}")
    sys.exit(2)


def die_size(def_path):
    try:
        text = open(def_path).read(200000)
    except OSError as error:
        give_up(f"cannot read {def_path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    area = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if not units or not area:
        give_up(f"no UNITS or DIEAREA in {def_path}")
    scale = float(units.group(1))
    x0, y0, x1, y1 = (int(value) / scale for value in area.groups())
    return x1 - x0, y1 - y0


# A window's file holds every shape that touches it, so rails, straps and
# the tables' boxes reach past it and cells stand over its edges. Shapes
# longer than SHORT_UM either way are left out, and the window is the one
# that holds the centre of the box around the rest. A vote of each layer
# by its extent, weighted by its count of shapes, was used before; it put
# a window that lies mostly over a table, whose file holds few shapes of
# its own, on its neighbour when the neighbour's edge cells outnumbered
# them (two files on one window in a rehearsal draw, run 53).
SHORT_UM = 3.0


def window_index(path, klayout_db, pitch_x, pitch_y, columns, rows):
    layout = klayout_db.Layout()
    layout.read(path)
    top = layout.top_cell()
    short = int(round(SHORT_UM / layout.dbu))
    box = klayout_db.Box()
    shapes = 0
    for index in layout.layer_indexes():
        shape = top.begin_shapes_rec(index)
        while not shape.at_end():
            extent = shape.shape().bbox().transformed(shape.trans())
            if extent.width() <= short and extent.height() <= short:
                box += extent
                shapes += 1
            shape.next()
    if shapes == 0:
        raise ValueError(f"{path} holds no shape shorter than {SHORT_UM} um")
    extent = box.to_dtype(layout.dbu)
    column = int((extent.left + extent.right) / 2.0 // pitch_x)
    row = int((extent.bottom + extent.top) / 2.0 // pitch_y)
    if not (0 <= column < columns and 0 <= row < rows):
        raise ValueError(f"{path}: the centre of its shapes lies off the die")
    return column, row


# Components and nets of a DEF, each as the text of its statement
def def_sections(def_path):
    try:
        text = open(def_path).read()
    except OSError as error:
        give_up(f"cannot read {def_path}: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    sections = {}
    for name in ("COMPONENTS", "NETS"):
        match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
        if not units or not match:
            give_up(f"no UNITS or {name} section in {def_path}")
        statements = {}
        for statement in match.group(1).split(";\n"):
            words = statement.split()
            if len(words) >= 2 and words[0] == "-":
                statements[words[1]] = " ".join(words)
        if not statements:
            give_up(f"{name} of {def_path} holds no statement")
        sections[name] = statements
    return float(units.group(1)), sections


# Windows that a changed net's wires or a new cell's origin touch
def changed_windows(release_def, eco_def, pitch_x, pitch_y, columns, rows):
    scale, before = def_sections(release_def)
    _, after = def_sections(eco_def)
    windows = {}

    def mark(x_low, y_low, x_high, y_high, what):
        for column in range(int(x_low / scale // pitch_x), int(x_high / scale // pitch_x) + 1):
            for row in range(int(y_low / scale // pitch_y), int(y_high / scale // pitch_y) + 1):
                if 0 <= column < columns and 0 <= row < rows:
                    windows.setdefault((column, row), set()).add(what)

    cells = [name for name in after["COMPONENTS"] if name not in before["COMPONENTS"]]
    for name in cells:
        place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", after["COMPONENTS"][name])
        if not place:
            give_up(f"new cell {name} has no placement")
        x, y = int(place.group(1)), int(place.group(2))
        mark(x, y, x, y, f"cell {name}")
    nets = [name for name, text in after["NETS"].items() if before["NETS"].get(name) != text]
    for name in nets:
        words = after["NETS"][name].split()
        points = []
        for index, word in enumerate(words):
            if word in ("ROUTED", "NEW", "+"):
                points = []
            elif word == "(" and words[index - 1] != "RECT" and index + 3 < len(words):
                previous = points[-1] if points else (None, None)
                x = previous[0] if words[index + 1] == "*" else words[index + 1]
                y = previous[1] if words[index + 2] == "*" else words[index + 2]
                if x is None or y is None or not re.fullmatch(r"-?\d+", str(x)) \
                        or not re.fullmatch(r"-?\d+", str(y)):
                    continue
                point = (int(x), int(y))
                low = points[-1] if points else point
                mark(min(low[0], point[0]), min(low[1], point[1]),
                     max(low[0], point[0]), max(low[1], point[1]), f"net {name}")
                points.append(point)
    removed = len([name for name in before["COMPONENTS"] if name not in after["COMPONENTS"]])
    masters = {name: after["COMPONENTS"][name] for name in cells}
    return cells, nets, windows, removed, masters


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--expect", type=int, default=0, help="windows each run must have drawn")
    parser.add_argument("--changed-from", dest="release_def",
                        help="earlier DEF: list the windows of cells added and nets changed since, "
                             "and fail if a run left one unchecked")
    parser.add_argument("runs", nargs="+", help="sign-off output folders, each with drc/window*.gds")
    args = parser.parse_args()
    try:
        import klayout.db as klayout_db
    except ImportError as error:
        give_up(f"no klayout module: {error}")

    width, height = die_size(args.def_path)
    columns = math.ceil(width / WINDOW_UM - 1e-9)
    rows = math.ceil(height / WINDOW_UM - 1e-9)
    pitch_x = width / columns
    pitch_y = height / rows

    covered = {}
    for run in args.runs:
        files = sorted(glob.glob(os.path.join(run, "drc", "window*.gds")))
        if not files:
            give_up(f"{run}/drc holds no window files")
        windows = set()
        for path in files:
            try:
                windows.add(window_index(path, klayout_db, pitch_x, pitch_y, columns, rows))
            except Exception as error:
                give_up(str(error))
        if len(windows) != len(files):
            give_up(f"{run}: {len(files)} files but {len(windows)} distinct windows")
        if args.expect and len(windows) != args.expect:
            give_up(f"{run}: {len(windows)} windows, expected {args.expect}")
        new = windows - set().union(*covered.values()) if covered else windows
        covered[run] = windows
        total = len(set().union(*covered.values()))
        print(f"run {run}: {len(windows)} windows, {len(new)} new, {total} of {columns * rows} covered")

    union = set().union(*covered.values())
    missing = sorted(set((c, r) for c in range(columns) for r in range(rows)) - union, key=lambda w: (w[1], w[0]))
    print(f"grid {columns} x {rows} windows of {pitch_x:.3f} x {pitch_y:.3f} um")
    print(f"covered {len(union)} of {columns * rows}, unchecked {len(missing)}")
    for column, row in missing:
        print(f"unchecked column {column:2d} row {row:2d}  x {column * pitch_x:7.2f} to {(column + 1) * pitch_x:7.2f}"
              f"  y {row * pitch_y:7.2f} to {(row + 1) * pitch_y:7.2f} um")

    if args.release_def:
        cells, nets, windows, removed, after_masters = changed_windows(args.release_def, args.def_path, pitch_x, pitch_y, columns, rows)
        if not cells and not nets:
            give_up(f"{args.def_path} adds no cell and changes no net against {args.release_def}")
        left = sorted(set(windows) - union, key=lambda w: (w[1], w[0]))
        for column, row in sorted(windows, key=lambda w: (w[1], w[0])):
            held = sorted(windows[(column, row)])
            state = "unchecked" if (column, row) in left else "checked"
            print(f"changed column {column:2d} row {row:2d}  {state:9s}  {len(held)} cells and nets: "
                  + " ".join(held[:4]) + (" ..." if len(held) > 4 else ""))
        fill = [name for name in cells if re.match(r"- \S+ (FILLER|DECAP)", after_masters[name])]
        print(f"changed: {len(cells)} cells added ({len(fill)} of them fill and decap), {removed} removed, "
              f"{len(nets)} nets changed, in {len(windows)} windows, "
              f"{len(windows) - len(left)} checked, {len(left)} unchecked")
        if left:
            print("drc windows: FAIL windows with added cells or changed nets that no run checked")
            sys.exit(1)
        print("drc windows: PASS every window with added cells or changed nets was checked")


if __name__ == "__main__":
    main()
