.. ============================================================================
.. 33_eco_drc_windows.rst : DRC windows of release 1.1's layout and its changes
.. ============================================================================

=====================================================
Run 33: DRC draws on release 1.1's layout
=====================================================

1. Run
======

The sign-off's DRC deck runs on 59 of the die's 294 windows a draw, and
the release run's draw of release 1.1 (runs 29 to 32) held only part of
the ECO's cells and wires. Nineteen more draws ran on release 1.1's final
layout as built by run 32, three to five at a time, each with its own
output folder:

.. code-block:: text

   signoff run signoff/sfu_eco.toml --only drc --seed N -j 3 --out build/signoff/eco_drc_seedN    (N = 2 to 20)

Each took 22 to 34 minutes. ``make drc-eco-windows`` then counted the
windows that the draws checked (``scripts/drc_windows.py``, which
attributes each window file to a window by the extents of its layers),
and listed the windows that hold a cell added or a net changed since
release 1.0's final DEF:

.. code-block:: text

   make drc-eco-windows DRC_ECO_RUNS="build/signoff/sfu_eco build/signoff/eco_drc_seed2 ... eco_drc_seed20"

2. Result
=========

Every draw passed: no marker in a judged rule, every wire and cell of
the database in the GDS.

The comparison with release 1.0's final DEF found 68 components added
(the 30 logic cells and 38 fill and decap cells around them), 31 fill
cells removed, and 59 nets changed, in 58 windows. The release run's
draw alone checked 12 of them, and ``make drc-eco-windows-cases`` keeps
that as the bad input that must fail.

Seed 13 could not be counted: two of its files were attributed to one
window (column 18, row 8), since the window east of it, over table 3b,
holds few shapes but the cells that stand over its west edge. The count
stops on such a draw rather than guess, and it was left out. With the
release run's draw and the other eighteen seeds:

.. code-block:: text

   covered 215 of 294, unchecked 79
   changed: 68 cells added (38 of them fill and decap), 31 removed, 59 nets changed,
            in 58 windows, 48 checked, 10 unchecked

All nine windows that hold the ECO's logic cells were checked. The ten
windows left unchecked hold only stretches of changed nets, and lie
over the tables:

===============  ==================================  ============
Window           Changed nets                        Over a table
===============  ==================================  ============
column 4 row 8   net2036, net2294, net3611           100%
column 7 row 8   net2036, net3611                    100%
column 13 row 8  net2036, net3611                    100%
column 19 row 8  net2036, net3611                    88%
column 4 row 9   _010722_                            89%
column 7 row 9   net1239, net1253, net1866           89%
column 10 row 9  net1239, net1253                    89%
column 13 row 9  net3481                             89%
column 16 row 9  net1737, net2348, net3481, net4092  85%
column 5 row 13  _010946_                            39%
===============  ==================================  ============

The draws favour dense windows: the last seven seeds added 0 to 7
windows each. The attribution by layer extents is a weakness of the
count: seed 13 showed that a sparse window beside dense cells can be
read as its neighbour, so a few of the 215 may be miscounted; it was not
checked window by window.
