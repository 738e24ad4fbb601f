.. ============================================================================
.. 35_first_layout_1ghz.rst : first layout of the 1.0 GHz grade
.. ============================================================================

=============================================
Run 35: first layout at 1.0 GHz
=============================================

1. Run
======

Release 2.0's RTL (release 1.1's with the IDCODE version 3) was
synthesized at 1.0 GHz and laid out on release 1.0's floorplan, which the
speed grade's floorplan stage reads: die, rows, tracks, the 952 pins, the
tables, their clock gates, the 5,077 taps and the channel keep-outs. The
other stages were release 1.0's scripts as they stand, run in
``build/sfu_1ghz`` with the 1.0 GHz constraints:

.. code-block:: text

   make speed-synth speed-layout

The floorplan stage was compared with release 1.0's: the die, rows and
tracks, the pins, the keep-outs and every placed cell's master, place and
orientation are the same (the taps lose only their DEF source attribute).

2. Result
=========

Synthesis at 1000 ps gave 45,196 cells (release 1.1: 45,395 at 1066.67
ps), 10.9% of them SLVT (7.8%). Its own estimate read -129.1 ps (release
1.1's synthesis: -147.1 ps), so the layout had to make up less than for
release 1.1. The layout's own figures by stage, at SS with both corners
loaded, are listed below.

==============  ============  ==========  ========  ==================================
Stage           Worst setup   Total       SLVT      Note
==============  ============  ==========  ========  ==================================
global place    +58.5 ps      0           17.3%     registers and data outputs, ideal
                                                    clocks
detail place    +49.7 ps      0           18.9%     as above
clock tree      +2.2 ps       -0.3 ps     13.7%     propagated clocks, all endpoints
global route    +8.9 ps       0           22.5%     after repair on the global routes
detailed route  +5.3 ps       0           22.5%     fast corner, scan_out
==============  ============  ==========  ========  ==================================

Timing met at global route, but the repair there resized 10,343 cells, 8,377
of them to another threshold voltage, and the router's note reads that it
sizes all cells together before detailed routing, most of them on paths
that met. That took SLVT from 13.7% to 22.5%, under the 25% limit but over
the 20% that the layout holds (implementation specification, section
13.3). Global routing ended with one overflowed gcell edge, as release 1.0's.

The final stage then stopped with "a scan chain is broken" on chain 14.
The chain was whole: hold repair had put nine BUFx2 cells between
``scan_in[14]`` and its first register, and the chain tracer of the scan
script follows at most eight repeaters between two chain elements.
Release 1.0's longest run was four.

3. Fixes
========

- The speed grade's global routing stage is its own: after the setup
  repair, SLVT cells with slack to spare go back to LVT, most slack first,
  until 18% of the cells are SLVT, and a swap that leaves less than 15 ps
  on the cell's paths or its drivers' is taken back. Hold is repaired
  after the swaps.
- The speed grade's stages trace chains through up to sixteen repeaters,
  by a wrapper in their stage hook. The scan script itself is release
  1.0's and stays as it is.

The first try of the swap on this run's global routes, checking the cell's
own paths alone, left 4.3 ps of setup from 9.1 ps: the new cells' input
load slowed their drivers. Checking the drivers too kept 8.7 ps with the
same 2,286 swaps.
