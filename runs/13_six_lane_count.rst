.. ============================================================================
.. 13_six_lane_count.rst : first six-lane count, outline and placement
.. ============================================================================

===============================================
Run 13: six-lane count, outline and placement
===============================================

1. Count
========

The first synthesis of the six-lane RTL (commit 8f25d43), at SS with LVT
first and the registers kept, gave the figures below.

.. code-block:: text

   cells 44841
   registers 5611
   area 14417.000
   SLVT cells 3038 of 44841 (6.8%)
   worst slack clk -162.7 ps, ideal clocks

The netlist is flat, so the count by unit comes from two sources. One
lane synthesized alone, with the same script and a 1066.67 ps clock, gives
6,932 cells and 760 registers. The registers of the other units are read
from the register record of the whole netlist. The plan's estimate (plan,
section 9.1) is compared below.

=====================================================  ============  =============  ==========
Part                                                   Cells, plan   Cells, count   Registers
=====================================================  ============  =============  ==========
six lanes, with their table interfaces                 42,000        about 41,600   4,560
control, test, pair group and second write-back        3,000         about 3,230    1,051
twelve tables                                                        12
total synthesized                                      45,000        44,841         5,611
tree, hold and repair buffers                          5,000         4,880
total placed and routed, without taps                  50,000        49,721
=====================================================  ============  =============  ==========

The control and the pair group share one figure, since they are only
known together (44,841 less six lanes and the tables). The last two rows
are from the routed layout of run 15 (54,798 instances, less 5,077
taps). The worst path before layout is a lane's carry-propagate sum in
cycle 7, as at four lanes (-129 ps there).

2. Outline and placement
========================

The floorplan sized the core from the netlist's area.

.. code-block:: text

   cells 6161.3 um2, macros 8426.9 um2, at 54%: core 27015.2 um2 -> 200.880 x 134.460 um
   (ratio 1.494), utilization 54.01%, column pitch 29.808 um, channel 13.088 um

The die is 203.040 x 136.620 um (27,739 um2). The lane columns run 0, 1,
4, 5, 2, 3 from a west band of 21.688 um, each 29.808 um wide with a
13.088 um channel west of its two tables. The placement with the tables
one halo apart (section 3), which runs 15 to 18 share, gave the figures
below (scan flops, clock gates, 5% OCV and the uncertainty in, ideal
clocks, SS). The first placement, with the tables abutted, read +53.9 ps
on the same paths.

===========================  ==================  =====================================
Figure                       Value               Note
===========================  ==================  =====================================
placed instances             52,964              with 5,077 taps and the 12 tables
worst slack, core            +26.3 ps            registers and data outputs
worst slack, all             -115.4 ps           scan_out lockups before their early tap
placed utilization           57.0%
global-route overflow        1 gcell edge        after repair, capacity 11, usage 12
===========================  ==================  =====================================

The plan's bound of -53 ps at the first placement holds for every path
that the tree does not move. The scan_out paths launch on the falling
edge and get their early tap with the tree, as at four lanes. The rd_data
paths to lanes 4 and 5 keep +102 and +135 ps through the port select and
the leading-zero count of cycle 2.

The strip below the macro band did not overflow (risk C1). The one
overflowed edge, and the six of the first route before repair, lie at the
east side of a channel near the top of table B. The placement picture
(``doc/images/sfu_placement.png``) shows lane 4's cells half a column west
of their own column, drawn towards the word-0 pins under lane 0, and a
gap in the middle of the south band. Timing and routing did not call for
a change.

3. Stacked tables
=================

The first layout stacked table B right against table A, and it failed
after detailed routing.

.. code-block:: text

   [WARNING DRT-9910] 16 violations are left after 6 rounds; this layout does not close.
   violation type: Short
       srcs: net:_005676_ inst:gen_lane\[0\].u_lane.u_table_a.u_sram.u_macro
       bbox = (35.8560, 93.5520) - (35.9290, 93.5760) on Layer M4
   [ERROR RCX-0577] 5 faults of the layout; no parasitics are kept.

Each of the six columns had a short or a spacing fault at y = 93.55 um,
the edge between its two tables. Table A's lowest pin (``rd_out[0]``)
lies 48 nm above the macro's lower edge, so its M4 wire had no room
against table B's obstruction just below. The tables of a column now
stand one halo (1.08 um) apart, which the floorplan check holds. The next
layout routed with no violation (run 15).
