# ============================================================================
# spares_png.py : placement picture with the spare groups marked
# ============================================================================
"""python3 scripts/spares_png.py LAYOUT.def OUT.png

Draws a placed or routed DEF at four pixels a micron: standard cells in
grey, the tables as outlines, the spare groups of clk in red, those of tck
in orange and the revision cells in blue. Taps, fill and decap are left out.
"""

import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from congestion_png import write_png

SCALE = 4
TABLE_UM = (16.72, 42.0)
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.M)
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SITE_WIDTH = 0.054
ROW_HEIGHT = 0.27


def cell_widths(platform):
    widths = {}
    for flavour in ("L", "SL", "R"):
        path = os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif len(words) >= 4 and words[0] == "SIZE" and macro:
                widths[macro] = float(words[1])
    return widths


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    def_path, png_path = sys.argv[1:]
    text = open(def_path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    die = re.search(r"DIEAREA\s+\(\s*0\s+0\s*\)\s+\(\s*(\d+)\s+(\d+)\s*\)", text)
    if not die:
        sys.exit(f"{def_path}: no die area")
    width = int(float(die.group(1)) / units * SCALE) + 1
    height = int(float(die.group(2)) / units * SCALE) + 1
    platform = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7")
    widths = cell_widths(platform)
    pixels = [[255, 255, 255] * width for _ in range(height)]

    def fill(x0, y0, x1, y1, rgb):
        for y in range(max(0, int(y0 * SCALE)), min(height, int(y1 * SCALE) + 1)):
            row = pixels[height - 1 - y]
            for x in range(max(0, int(x0 * SCALE)), min(width, int(x1 * SCALE) + 1)):
                row[3 * x:3 * x + 3] = rgb

    marked = {"clk": 0, "tck": 0, "revision": 0}
    later = []
    for name, master, x, y in COMPONENT.findall(text):
        left, bottom = float(x) / units, float(y) / units
        if master == "fakeram_256x64":
            grey = [90, 90, 90]
            fill(left, bottom, left + TABLE_UM[0], bottom + 0.3, grey)
            fill(left, bottom + TABLE_UM[1] - 0.3, left + TABLE_UM[0], bottom + TABLE_UM[1], grey)
            fill(left, bottom, left + 0.3, bottom + TABLE_UM[1], grey)
            fill(left + TABLE_UM[0] - 0.3, bottom, left + TABLE_UM[0], bottom + TABLE_UM[1], grey)
            continue
        if PHYSICAL.match(master):
            continue
        right = left + widths.get(master, SITE_WIDTH)
        plain = name.replace("\\", "")
        if plain.startswith("spare_clk_"):
            later.append((left, bottom, right, [220, 20, 20]))
            marked["clk"] += 1
        elif plain.startswith("spare_tck_"):
            later.append((left, bottom, right, [240, 140, 0]))
            marked["tck"] += 1
        elif "u_revision." in plain:
            later.append((left, bottom, right, [20, 60, 230]))
            marked["revision"] += 1
        else:
            fill(left, bottom, right, bottom + ROW_HEIGHT, [200, 200, 200])
    if marked["clk"] == 0:
        sys.exit(f"{def_path}: no spare cell")
    # Marked cells are drawn last and grown by half a micron, so that a
    # group stands out at this scale
    for left, bottom, right, rgb in later:
        fill(left - 0.5, bottom - 0.5, right + 0.5, bottom + ROW_HEIGHT + 0.5, rgb)
    write_png(png_path, width, height, pixels)
    print(f"{png_path}: {marked['clk']} clk and {marked['tck']} tck spare cells, "
          f"{marked['revision']} revision cells, {width} x {height} pixels")


if __name__ == "__main__":
    main()
