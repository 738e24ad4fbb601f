# ============================================================================
# congestion_png.py : picture of a gcell usage map with the tables outlined
# ============================================================================
"""python3 scripts/congestion_png.py MAP.csv LAYOUT.def OUT.png

MAP.csv is the usage map that scripts/congestion_map.tcl writes (x0, y0,
x1, y1 in um and the usage in percent). Usage runs from dark blue at 0%
through green and yellow to red at 100%, and white above it. The tables are
drawn as grey outlines.
"""

import re
import struct
import sys
import zlib

SCALE = 2
TABLE_UM = (16.72, 42.0)


def colour(usage):
    if usage > 100.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 20, 110)), (50.0, (30, 150, 60)), (80.0, (230, 210, 40)), (100.0, (220, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if usage <= high:
            share = (usage - low) / (high - low)
            return tuple(int(a + (b - a) * share) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def read_map(path):
    cells = []
    with open(path) as source:
        header = source.readline()
        if not header.startswith("x0,y0,x1,y1,value"):
            sys.exit(f"{path}: not a usage map")
        for line in source:
            fields = line.strip().split(",")
            if len(fields) != 5:
                sys.exit(f"{path}: cannot read '{line.strip()}'")
            cells.append(tuple(float(field) for field in fields))
    if not cells:
        sys.exit(f"{path}: empty usage map")
    return cells


def read_tables(path):
    text = open(path).read()
    units = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    places = re.findall(r"-\s+\S+\s+fakeram_256x64\s+\+\s+(?:FIXED|FIRM|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not places:
        sys.exit(f"{path}: no tables placed")
    return [(float(x) / units, float(y) / units) for x, y in places]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as target:
        target.write(b"\x89PNG\r\n\x1a\n")
        target.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        target.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        target.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) != 4:
        sys.exit(__doc__)
    map_path, def_path, png_path = sys.argv[1:]
    cells = read_map(map_path)
    tables = read_tables(def_path)
    step = min(x1 - x0 for x0, _, x1, _, _ in cells)
    right = max(cell[2] for cell in cells)
    top = max(cell[3] for cell in cells)
    width = int(round(right / step)) * SCALE
    height = int(round(top / step)) * SCALE
    pixels = [[0, 0, 0] * width for _ in range(height)]

    def paint(x, y, rgb):
        if 0 <= x < width and 0 <= y < height:
            row = pixels[height - 1 - y]
            row[3 * x:3 * x + 3] = rgb

    for x0, y0, x1, y1, usage in cells:
        rgb = list(colour(usage))
        for y in range(int(round(y0 / step)) * SCALE, int(round(y1 / step)) * SCALE):
            for x in range(int(round(x0 / step)) * SCALE, int(round(x1 / step)) * SCALE):
                paint(x, y, rgb)
    grey = [170, 170, 170]
    for left, bottom in tables:
        x0, y0 = int(left / step * SCALE), int(bottom / step * SCALE)
        x1, y1 = int((left + TABLE_UM[0]) / step * SCALE), int((bottom + TABLE_UM[1]) / step * SCALE)
        for x in range(x0, x1 + 1):
            paint(x, y0, grey)
            paint(x, y1, grey)
        for y in range(y0, y1 + 1):
            paint(x0, y, grey)
            paint(x1, y, grey)
    write_png(png_path, width, height, pixels)
    print(f"{png_path}: {len(cells)} gcells, {len(tables)} tables, {width} x {height} pixels")


if __name__ == "__main__":
    main()
