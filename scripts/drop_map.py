# ============================================================================
# drop_map.py : static drop by region and its picture, from a sign-off run
# ============================================================================
"""python3 scripts/drop_map.py SIGNOFF_DIR LAYOUT.def OUT_PREFIX [VOLTS]

Reads the drop check's instance voltages (ir/VDD.voltage.csv and
ir/VSS.voltage.csv of a sign-off run) and the layout's tables, and writes
OUT_PREFIX.txt with each rail's worst instance and the worst drop in each
band (the table A row, the table B row, the strip below the tables), and
OUT_PREFIX.png, the worse rail's drop binned on 2 um squares from dark
blue (none) to red (the worst), with the tables outlined. Drop counts from
VOLTS on VDD (0.70, the typical corner at which the sign-off takes power)
and from 0 V on VSS.
"""

import csv
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_png import colour, read_tables, write_png, TABLE_UM

BIN_UM = 2.0
SCALE = 4


def read_voltages(path):
    if not os.path.exists(path):
        sys.exit(f"drop map: cannot read {path}")
    points = []
    with open(path) as source:
        reader = csv.DictReader(source)
        for row in reader:
            try:
                points.append((row["Instance"], float(row["X location"]), float(row["Y location"]), float(row["Voltage"])))
            except (KeyError, ValueError):
                sys.exit(f"drop map: cannot read a line of {path}: {row}")
    if not points:
        sys.exit(f"drop map: no voltage in {path}")
    return points


def main():
    if len(sys.argv) not in (4, 5):
        sys.exit(__doc__)
    run, layout, prefix = sys.argv[1:4]
    volts = float(sys.argv[4]) if len(sys.argv) == 5 else 0.70
    tables = read_tables(layout)
    table_a = min(y for _, y in tables if y == max(y for _, y in tables))
    table_b = min(y for _, y in tables)
    bands = [("table A row", table_a, 1e9), ("table B row", table_b, table_a), ("below the tables", -1e9, table_b)]
    lines = []
    drops = {}
    for net in ("VDD", "VSS"):
        points = read_voltages(os.path.join(run, "ir", f"{net}.voltage.csv"))
        drop = [(volts - v if net == "VDD" else v, name, x, y) for name, x, y, v in points]
        drops[net] = drop
        worst = max(drop)
        lines.append(f"{net}: worst {1000 * worst[0]:.2f} mV ({100 * worst[0] / volts:.2f}%) at {worst[1]}"
                     f" ({worst[2]:.3f}, {worst[3]:.3f})")
        for band, low, high in bands:
            inside = [entry for entry in drop if low <= entry[3] < high]
            if not inside:
                sys.exit(f"drop map: no {net} node in the {band}")
            top = max(inside)
            lines.append(f"{net} {band}: worst {1000 * top[0]:.2f} mV at {top[1]} ({top[2]:.3f}, {top[3]:.3f}),"
                         f" mean {1000 * sum(e[0] for e in inside) / len(inside):.2f} mV over {len(inside)} nodes")
    worse = max(drops, key=lambda net: max(drops[net])[0])
    lines.append(f"map: {worse}, the worse rail, drop counted from {volts:.3f} V on VDD")
    with open(prefix + ".txt", "w") as target:
        target.write("\n".join(lines) + "\n")
    print("\n".join(lines))

    entries = drops[worse]
    right = max(x for _, _, x, _ in entries) + BIN_UM
    top = max(y for _, _, _, y in entries) + BIN_UM
    columns, rows = int(right / BIN_UM) + 1, int(top / BIN_UM) + 1
    grid = [[0.0] * columns for _ in range(rows)]
    for value, _, x, y in entries:
        cell = grid[int(y / BIN_UM)]
        cell[int(x / BIN_UM)] = max(cell[int(x / BIN_UM)], value)
    worst = max(value for value, _, _, _ in entries)
    width, height = columns * SCALE, rows * SCALE
    pixels = [[0, 0, 0] * width for _ in range(height)]
    for row in range(rows):
        for column in range(columns):
            rgb = list(colour(100.0 * grid[row][column] / worst))
            for dy in range(SCALE):
                line = pixels[height - 1 - (row * SCALE + dy)]
                for dx in range(SCALE):
                    line[3 * (column * SCALE + dx):3 * (column * SCALE + dx) + 3] = rgb
    grey = [170, 170, 170]
    for left, bottom in tables:
        x0, y0 = int(left / BIN_UM * SCALE), int(bottom / BIN_UM * SCALE)
        x1, y1 = int((left + TABLE_UM[0]) / BIN_UM * SCALE), int((bottom + TABLE_UM[1]) / BIN_UM * SCALE)
        for x in range(max(0, x0), min(width, x1 + 1)):
            for y in (y0, y1):
                if 0 <= y < height:
                    pixels[height - 1 - y][3 * x:3 * x + 3] = grey
        for y in range(max(0, y0), min(height, y1 + 1)):
            for x in (x0, x1):
                if 0 <= x < width:
                    pixels[height - 1 - y][3 * x:3 * x + 3] = grey
    write_png(prefix + ".png", width, height, pixels)


if __name__ == "__main__":
    main()
