.. ============================================================================
.. 25_drc_windows.rst : DRC windows of ten draws on the final layout
.. ============================================================================

=============================================
Run 25: DRC windows of ten draws
=============================================

1. Runs
=======

The sign-off's DRC deck runs on 59 of the die's 294 windows of about
9.7 x 9.8 um, 21 columns by 14 rows, a draw that its seed picks. On the
final layout (runs 24 and 26) the drc check was run with nine further
seeds, each into a folder of its own, in the background beside the
other runs:

.. code-block:: text

   signoff run signoff/sfu.toml --only drc --seed N -j 3 --out build/signoff/drc_seedN

Seeds 7 and 8 ran with ``-j 2``. Seed 2 ran on the GDS as streamed before
it was written without dates, whose shapes are the same. Every draw
passed, with no marker outside the rules that stock blocks break.
``make drc-windows`` reads the windows that each run checked from its
``drc/window*.gds`` files and counts the union (the script was seen to
stop on a run with no window files, and on a draw that named one window
twice before its vote was weighted by shapes).

2. Result
=========

.. code-block:: text

   run release26 (default seed): 59 windows, 59 new,  59 of 294 covered
   run drc_seed2:  59 windows, 35 new,  94 of 294 covered
   run drc_seed3:  59 windows, 28 new, 122 of 294 covered
   run drc_seed4:  59 windows, 15 new, 137 of 294 covered
   run drc_seed5:  59 windows, 16 new, 153 of 294 covered
   run drc_seed6:  59 windows, 10 new, 163 of 294 covered
   run drc_seed7:  59 windows, 10 new, 173 of 294 covered
   run drc_seed8:  59 windows,  8 new, 181 of 294 covered
   run drc_seed9:  59 windows,  3 new, 184 of 294 covered
   run drc_seed10: 59 windows,  3 new, 187 of 294 covered

A draw depends on its seed alone: the default seed and seeds 2 and 3
drew the same windows on the layout of run 18. The draws favour windows
dense with cells, so the last two added three windows each, and the
count was stopped at ten draws. The map below shows the windows checked
(``#``) and unchecked (``.``), with row 0 at the south edge.

.. code-block:: text

      row   columns 0 to 20, west to east
      13    . . . # . . # # . . # . . . . # # # . . .
      12    . . . . . # # . # # . . . . # # . . # . .
      11    . . . . . # # . . . . # # . # # . . # . .
      10    # # . # . # . . . . # # # . . # . . # . .
       9    # # # # . # # . # # . # # . # # . # # . .
       8    # # # # . # # . # # . # # . # # # # # . .
       7    # # # # . # # . . # . # # . . # # . # . .
       6    # # # # . # # . # # . # # . # # . # # . .
       5    # # # # . # # . . # # . . . . # . . # . .
       4    # # # # # # # # # # # # # # # # # # # # #
       3    # # # # # # # # # # # # # # # # # # # # #
       2    . # # # # # # # . . . # # . # # # # # # #
       1    . # # # # # # # # . . . # . # # # # # # .
       0    . # # # # # # # # # . # # # # # # # # # #

3. Open
=======

107 windows were not checked by any draw. 94 lie in rows 5 to 13 (y 48.8
to 136.6 um), the band of the twelve tables, most of them over a table's
interior, where the layout holds only the supply straps and the routing
on M5 to M7 above the macro. 13 lie in rows 0 to 2: at the west edge
(column 0, rows 0 to 2), in the sparse middle of the south band (columns
8 to 11) and at columns 13 and 20. They are listed below.

.. code-block:: text

   unchecked column  0 row  0  x    0.00 to    9.67  y    0.00 to    9.76 um
   unchecked column 10 row  0  x   96.69 to  106.35  y    0.00 to    9.76 um
   unchecked column  0 row  1  x    0.00 to    9.67  y    9.76 to   19.52 um
   unchecked column  9 row  1  x   87.02 to   96.69  y    9.76 to   19.52 um
   unchecked column 10 row  1  x   96.69 to  106.35  y    9.76 to   19.52 um
   unchecked column 11 row  1  x  106.35 to  116.02  y    9.76 to   19.52 um
   unchecked column 13 row  1  x  125.69 to  135.36  y    9.76 to   19.52 um
   unchecked column 20 row  1  x  193.37 to  203.04  y    9.76 to   19.52 um
   unchecked column  0 row  2  x    0.00 to    9.67  y   19.52 to   29.28 um
   unchecked column  8 row  2  x   77.35 to   87.02  y   19.52 to   29.28 um
   unchecked column  9 row  2  x   87.02 to   96.69  y   19.52 to   29.28 um
   unchecked column 10 row  2  x   96.69 to  106.35  y   19.52 to   29.28 um
   unchecked column 13 row  2  x  125.69 to  135.36  y   19.52 to   29.28 um
   unchecked column  4 row  5  x   38.67 to   48.34  y   48.79 to   58.55 um
   unchecked column  7 row  5  x   67.68 to   77.35  y   48.79 to   58.55 um
   unchecked column  8 row  5  x   77.35 to   87.02  y   48.79 to   58.55 um
   unchecked column 11 row  5  x  106.35 to  116.02  y   48.79 to   58.55 um
   unchecked column 12 row  5  x  116.02 to  125.69  y   48.79 to   58.55 um
   unchecked column 13 row  5  x  125.69 to  135.36  y   48.79 to   58.55 um
   unchecked column 14 row  5  x  135.36 to  145.03  y   48.79 to   58.55 um
   unchecked column 16 row  5  x  154.70 to  164.37  y   48.79 to   58.55 um
   unchecked column 17 row  5  x  164.37 to  174.03  y   48.79 to   58.55 um
   unchecked column 19 row  5  x  183.70 to  193.37  y   48.79 to   58.55 um
   unchecked column 20 row  5  x  193.37 to  203.04  y   48.79 to   58.55 um
   unchecked column  4 row  6  x   38.67 to   48.34  y   58.55 to   68.31 um
   unchecked column  7 row  6  x   67.68 to   77.35  y   58.55 to   68.31 um
   unchecked column 10 row  6  x   96.69 to  106.35  y   58.55 to   68.31 um
   unchecked column 13 row  6  x  125.69 to  135.36  y   58.55 to   68.31 um
   unchecked column 16 row  6  x  154.70 to  164.37  y   58.55 to   68.31 um
   unchecked column 19 row  6  x  183.70 to  193.37  y   58.55 to   68.31 um
   unchecked column 20 row  6  x  193.37 to  203.04  y   58.55 to   68.31 um
   unchecked column  4 row  7  x   38.67 to   48.34  y   68.31 to   78.07 um
   unchecked column  7 row  7  x   67.68 to   77.35  y   68.31 to   78.07 um
   unchecked column  8 row  7  x   77.35 to   87.02  y   68.31 to   78.07 um
   unchecked column 10 row  7  x   96.69 to  106.35  y   68.31 to   78.07 um
   unchecked column 13 row  7  x  125.69 to  135.36  y   68.31 to   78.07 um
   unchecked column 14 row  7  x  135.36 to  145.03  y   68.31 to   78.07 um
   unchecked column 17 row  7  x  164.37 to  174.03  y   68.31 to   78.07 um
   unchecked column 19 row  7  x  183.70 to  193.37  y   68.31 to   78.07 um
   unchecked column 20 row  7  x  193.37 to  203.04  y   68.31 to   78.07 um
   unchecked column  4 row  8  x   38.67 to   48.34  y   78.07 to   87.83 um
   unchecked column  7 row  8  x   67.68 to   77.35  y   78.07 to   87.83 um
   unchecked column 10 row  8  x   96.69 to  106.35  y   78.07 to   87.83 um
   unchecked column 13 row  8  x  125.69 to  135.36  y   78.07 to   87.83 um
   unchecked column 19 row  8  x  183.70 to  193.37  y   78.07 to   87.83 um
   unchecked column 20 row  8  x  193.37 to  203.04  y   78.07 to   87.83 um
   unchecked column  4 row  9  x   38.67 to   48.34  y   87.83 to   97.59 um
   unchecked column  7 row  9  x   67.68 to   77.35  y   87.83 to   97.59 um
   unchecked column 10 row  9  x   96.69 to  106.35  y   87.83 to   97.59 um
   unchecked column 13 row  9  x  125.69 to  135.36  y   87.83 to   97.59 um
   unchecked column 16 row  9  x  154.70 to  164.37  y   87.83 to   97.59 um
   unchecked column 19 row  9  x  183.70 to  193.37  y   87.83 to   97.59 um
   unchecked column 20 row  9  x  193.37 to  203.04  y   87.83 to   97.59 um
   unchecked column  2 row 10  x   19.34 to   29.01  y   97.59 to  107.34 um
   unchecked column  4 row 10  x   38.67 to   48.34  y   97.59 to  107.34 um
   unchecked column  6 row 10  x   58.01 to   67.68  y   97.59 to  107.34 um
   unchecked column  7 row 10  x   67.68 to   77.35  y   97.59 to  107.34 um
   unchecked column  8 row 10  x   77.35 to   87.02  y   97.59 to  107.34 um
   unchecked column  9 row 10  x   87.02 to   96.69  y   97.59 to  107.34 um
   unchecked column 13 row 10  x  125.69 to  135.36  y   97.59 to  107.34 um
   unchecked column 14 row 10  x  135.36 to  145.03  y   97.59 to  107.34 um
   unchecked column 16 row 10  x  154.70 to  164.37  y   97.59 to  107.34 um
   unchecked column 17 row 10  x  164.37 to  174.03  y   97.59 to  107.34 um
   unchecked column 19 row 10  x  183.70 to  193.37  y   97.59 to  107.34 um
   unchecked column 20 row 10  x  193.37 to  203.04  y   97.59 to  107.34 um
   unchecked column  0 row 11  x    0.00 to    9.67  y  107.34 to  117.10 um
   unchecked column  1 row 11  x    9.67 to   19.34  y  107.34 to  117.10 um
   unchecked column  2 row 11  x   19.34 to   29.01  y  107.34 to  117.10 um
   unchecked column  3 row 11  x   29.01 to   38.67  y  107.34 to  117.10 um
   unchecked column  4 row 11  x   38.67 to   48.34  y  107.34 to  117.10 um
   unchecked column  7 row 11  x   67.68 to   77.35  y  107.34 to  117.10 um
   unchecked column  8 row 11  x   77.35 to   87.02  y  107.34 to  117.10 um
   unchecked column  9 row 11  x   87.02 to   96.69  y  107.34 to  117.10 um
   unchecked column 10 row 11  x   96.69 to  106.35  y  107.34 to  117.10 um
   unchecked column 13 row 11  x  125.69 to  135.36  y  107.34 to  117.10 um
   unchecked column 16 row 11  x  154.70 to  164.37  y  107.34 to  117.10 um
   unchecked column 17 row 11  x  164.37 to  174.03  y  107.34 to  117.10 um
   unchecked column 19 row 11  x  183.70 to  193.37  y  107.34 to  117.10 um
   unchecked column 20 row 11  x  193.37 to  203.04  y  107.34 to  117.10 um
   unchecked column  0 row 12  x    0.00 to    9.67  y  117.10 to  126.86 um
   unchecked column  1 row 12  x    9.67 to   19.34  y  117.10 to  126.86 um
   unchecked column  2 row 12  x   19.34 to   29.01  y  117.10 to  126.86 um
   unchecked column  3 row 12  x   29.01 to   38.67  y  117.10 to  126.86 um
   unchecked column  4 row 12  x   38.67 to   48.34  y  117.10 to  126.86 um
   unchecked column  7 row 12  x   67.68 to   77.35  y  117.10 to  126.86 um
   unchecked column 10 row 12  x   96.69 to  106.35  y  117.10 to  126.86 um
   unchecked column 11 row 12  x  106.35 to  116.02  y  117.10 to  126.86 um
   unchecked column 12 row 12  x  116.02 to  125.69  y  117.10 to  126.86 um
   unchecked column 13 row 12  x  125.69 to  135.36  y  117.10 to  126.86 um
   unchecked column 16 row 12  x  154.70 to  164.37  y  117.10 to  126.86 um
   unchecked column 17 row 12  x  164.37 to  174.03  y  117.10 to  126.86 um
   unchecked column 19 row 12  x  183.70 to  193.37  y  117.10 to  126.86 um
   unchecked column 20 row 12  x  193.37 to  203.04  y  117.10 to  126.86 um
   unchecked column  0 row 13  x    0.00 to    9.67  y  126.86 to  136.62 um
   unchecked column  1 row 13  x    9.67 to   19.34  y  126.86 to  136.62 um
   unchecked column  2 row 13  x   19.34 to   29.01  y  126.86 to  136.62 um
   unchecked column  4 row 13  x   38.67 to   48.34  y  126.86 to  136.62 um
   unchecked column  5 row 13  x   48.34 to   58.01  y  126.86 to  136.62 um
   unchecked column  8 row 13  x   77.35 to   87.02  y  126.86 to  136.62 um
   unchecked column  9 row 13  x   87.02 to   96.69  y  126.86 to  136.62 um
   unchecked column 11 row 13  x  106.35 to  116.02  y  126.86 to  136.62 um
   unchecked column 12 row 13  x  116.02 to  125.69  y  126.86 to  136.62 um
   unchecked column 13 row 13  x  125.69 to  135.36  y  126.86 to  136.62 um
   unchecked column 14 row 13  x  135.36 to  145.03  y  126.86 to  136.62 um
   unchecked column 18 row 13  x  174.03 to  183.70  y  126.86 to  136.62 um
   unchecked column 19 row 13  x  183.70 to  193.37  y  126.86 to  136.62 um
   unchecked column 20 row 13  x  193.37 to  203.04  y  126.86 to  136.62 um
