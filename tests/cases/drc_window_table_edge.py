#!/usr/bin/env python3
# ============================================================================
# drc_window_table_edge.py : two DRC window files, one mostly over a table
# ============================================================================
# Writes a die of 181.872 x 121.500 um (19 x 13 windows) as a DEF header
# and two window files as the sign-off's draws write them: column 16, row
# 9 full of short cell shapes, and column 17, row 9 over a table, holding
# the table's box, a rail across the die, 200 short shapes of its own on
# one layer and 2,100 short shapes, on three other layers, of the cells
# that stand on column 16's east edge.
# The window count must place the second file on column 17 and not on
# column 16.
#   drc_window_table_edge.py FOLDER
import os
import sys

import klayout.db as klayout_db

WIDTH, HEIGHT = 181.872, 121.5
PITCH_X, PITCH_Y = WIDTH / 19, HEIGHT / 13

folder = sys.argv[1]
os.makedirs(os.path.join(folder, "drc"), exist_ok=True)
with open(os.path.join(folder, "die.def"), "w") as channel:
    channel.write("VERSION 5.8 ;\nDESIGN sfu ;\nUNITS DISTANCE MICRONS 1000 ;\n"
                  f"DIEAREA ( 0 0 ) ( {round(WIDTH * 1000)} {round(HEIGHT * 1000)} ) ;\nEND DESIGN\n")


def window_file(name, column, row, own, edge):
    layout = klayout_db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("sfu")
    cells = layout.layer(75, 0)
    edge_layers = [layout.layer(number, 0) for number in (1, 2, 10)]
    rails = layout.layer(60, 0)
    boxes = layout.layer(31, 0)
    x0, y0 = column * PITCH_X, row * PITCH_Y
    top.shapes(rails).insert(klayout_db.DBox(1.32, y0 + 1.0, 180.84, y0 + 1.1))
    if own == "table":
        top.shapes(boxes).insert(klayout_db.DBox(x0 - 0.3, 40.0, x0 + 16.7, 120.0))
        count = 200
    else:
        count = own
    for number in range(count):
        x = x0 + 0.5 + (number % 40) * (PITCH_X - 1.0) / 40
        y = y0 + 0.5 + (number // 40) * 0.3 % (PITCH_Y - 1.0)
        top.shapes(cells).insert(klayout_db.DBox(x, y, x + 0.2, y + 0.1))
    for number in range(edge):
        x = x0 - 1.7 + (number % 10) * 0.15
        y = y0 + 0.3 + (number // 10) * 0.04
        top.shapes(edge_layers[number % 3]).insert(klayout_db.DBox(x, y, x + 0.1, y + 0.1))
    layout.write(os.path.join(folder, "drc", name))


window_file("window0.gds", 16, 9, 4000, 0)
window_file("window1.gds", 17, 9, "table", 2100)
