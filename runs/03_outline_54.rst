.. ============================================================================
.. 03_outline_54.rst : core at 54% with a derived channel width
.. ============================================================================

================================
Run 03: outline at 54%
================================

1. Cause
========

The specification asks for a 1.5:1 core at 54% starting utilization. At
54% the netlist of 30,054 cells (4,069.4 um2 of cells and 5,617.9 um2 of
tables) gives a core of 163.728 x 109.620 um. The tables take 133.76 um of
that width, so four channels and the west band must share 29.97 um. The
flow's channels of 9 um did not fit, and it had widened the core to
177.552 um (46.1%), as in runs 01 and 02.

2. Fix
======

The channel width is derived in the implementation specification, section
6.2. A channel must hold both table clock gates in its top row between the
1.08 um halos, which needs 4.54 um. On the 0.432 um macro step the channel
is 0.432 k - 16.72 um, and k = 51 gives 5.312 um with a west band of
7.99 um. Table B of one lane still backs onto table A of the next. The
tables stay flush with the north-east corner.

3. First attempt
================

The first layout with these figures stopped in detailed placement. The tap
command cuts the rows again around each macro with a halo of its own, 2 um
by default, and left channel rows of 1.24 um, in which the two gates and
the end taps overlapped:

.. code-block:: text

   gen_lane\[0\].u_lane.u_table_b.u_macro_gate.u_icg (ICGx1_ASAP7_75t_L) overlaps gen_lane\[0\].u_lane.u_table_a.u_macro_gate.u_icg (ICGx1_ASAP7_75t_L)
   PHY_EDGE_ROW_397_6_2_Right_151 (TAPCELL_ASAP7_75t_L) overlaps gen_lane\[2\].u_lane.u_table_a.u_macro_gate.u_icg (ICGx1_ASAP7_75t_L)
   [ERROR DPL-0033] detailed placement checks failed during check placement.

The tap command now gets the macro halo of 1.08 um, and the channel rows
are 3.13 um long.

4. Second attempt
=================

The same arrangement then went to the GDS and routed:

.. code-block:: text

   cells 4069.4 um2, macros 5617.9 um2, at 54%: core 17939.4 um2 -> 163.728 x 109.620 um (ratio 1.494), utilization 53.97%
   floorplan: west band 7.99 um wide, macro row from x 9.07, y 68.688
   [INFO GRT-9038] Overflow of the first routes: 3144 tracks on 2211 gcell edges, 1201 edges short of tracks.
   [INFO GRT-9038] Overflow: 5 tracks on 5 gcell edges, 0 edges short of tracks.
   [INFO DRT-0199]   Number of violations = 0.

Global routing took the channels' pins over the tables on M5 to M7, and
the congestion of the first routes was gone after repair. The arrangement
is kept, so no second arrangement was tried. The two outlines are compared
below, with the layout's own figures after extraction.

=========================  ========================  ========================
Figure                     Widened core (run 02)     54% core (run 03)
=========================  ========================  ========================
core (um)                  177.552 x 118.260         163.728 x 109.620
utilization, floorplan     46.14%                    53.97%
utilization, routed        49.1%                     57.4%
channel, west band (um)    9.0, 6.26                 5.312, 7.99
overflow after repair      14                        5
detailed-route violations  0                         0
WNS, TNS, hold (ps)        +5.5, 0, +8.8             +11.2, 0, +9.3
clk insertion, SS (ps)     339.1                     349.1
=========================  ========================  ========================

5. Open
=======

Clock insertion at SS came within 1 ps of its 350 ps limit, with the two
buffers ahead of the clk tree. Run 04 takes one out. Timing in this run is
the flow's own view only.
