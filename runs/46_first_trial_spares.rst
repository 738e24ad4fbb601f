.. ============================================================================
.. 46_first_trial_spares.rst : first layout of release 3.1 with spare groups
.. ============================================================================

===================================================
Run 46: first layout of release 3.1 with spare groups
===================================================

1. Run
======

Release 3.1's RTL (release 3.0's with the revision cells, version 5) was
synthesized at 937.5 MHz with release 1.0's constraints and laid out in
release 3.0's outline and floorplan, with the spare stage of section 15.4
of the implementation specification between global placement and the
scan stitch. Every other stage was release 3.0's script with its
settings, in ``build/sfu_spares`` at eight threads:

.. code-block:: text

   make spares-synth spares-global-route
   (the routed stages of this run went on in a copy, build/sfu_spares_run46)
   make spares-check (SPARES_CHECK_DEF on this run's final DEF)
   make spares-congestion MAP_STAGE=8_global_route
   make spares-timing TC_MODES=func TC_CORNERS=SS TC_MARGIN=60 ...

Synthesis gave 44,781 cells and 5,611 registers (release 3.0: 44,729 and
5,611), and kept the eight revision cells with the version bits as data
inputs of the TAP's capture logic. The floorplan equals release 3.0's:
west band 16.07 um, columns of 27.216 um, channels of 10.496 um, tables at
y 78.384 and 35.280 um, 952 pins on release 1.0's edges in its order, and
a starting utilization of 68.00%.

2. Spare groups
===============

The spare stage found 5,674 registers and clock gates and placed 55 groups
of clk and 2 of tck, 743 cells of 101.54 um2, 1.5% of the placed cells.
Each region's sinks were covered by the fewest equal cells of a box whose
half diagonal stays within 13.5 um, and each group went to the least
crowded free place within its cell. The table below gives the groups and
cells by region, as the spare check read them on this run's final DEF.

==============  =====  =====  =====  ======  =======  ======  ========  =========
Region          clk    tck    Cells  Flops   Gates L  Gates   Ties      Area um2
                                     (LVT)            SLVT
==============  =====  =====  =====  ======  =======  ======  ========  =========
west band       7      1      105    16      80       0       9         14.30
channel 0 to 5  4      0      52     8       0        40      4         7.12 each
channel 1 tck   0      1      14     2       0        10      2         1.85
south strips    4      0      52     8       0        40      4         7.12 each
total           55     2      743    114     80       490     59        101.54
==============  =====  =====  =====  ======  =======  ======  ========  =========

Channel 1 holds four clk groups and the tck group beside the TAP, which
placement puts at the north end of that channel next to its pins, with
the TDO register alone at the north-east corner of the west band, where
the second tck group stands. Every register and clock gate lay within 15
um of a group of its own clock in its own region. The worst distance to a
group's centre in each region was 12.62 um (west band, clk), 13.21 um
(west band, tck), 12.94, 12.25, 12.81, 11.92, 12.09 and 12.02 um (channels
0, 1, 4, 5, 2 and 3), 11.31 um (channel 1, tck), and 12.68, 11.54, 12.73,
11.65, 11.63 and 11.38 um (south strips 0, 1, 4, 5, 2 and 3).

The chains held 354 and 355 registers, 110 of them spare flops, 0 to 12 a
chain. The spare check passed every record but one: the gates of the tck
group in channel 1 took that region's SLVT, where the specification gives
the tck groups LVT gates. Run 47 fixes it.

3. Placement, tree and global routing
=====================================

The layout's own figures by stage, at SS and FF with both corners loaded,
are listed below. The cell counts include the 4,679 taps and the 743
spares, and utilization counts the cells, taps and tables over the core.

==============  ============  ==========  ======  ======  =======  ==================================
Stage           Worst setup   Hold        Util.   SLVT    Cells    Note
==============  ============  ==========  ======  ======  =======  ==================================
global place    -6.1 ps       -8.4 ps     71.2%   14.1%   51,411   registers and outputs, ideal clocks
detail place    -178.8 ps     +0.9 ps     72.4%   16.5%   53,438   scan_en to the spare flops' SE
clock tree      +25.8 ps      +10.0 ps    73.9%   13.0%   55,081   propagated clocks, all endpoints
global route    +28.1 ps      +10.0 ps    74.4%   22.4%   55,881   after repair on the global routes
final           +24.4 ps      +9.9 ps     74.4%   22.4%   55,881   extracted wires, before the ECO round
==============  ============  ==========  ======  ======  =======  ==================================

The worst setup at detail place is scan_en, which the flow's own
constraints time from its port at half the period in every mode: the 110
spare flops, fixed across the whole core, add their SE pins to the net
before the tree, and repair behind the tree takes the path back. The
sign-off's modes hold scan_en at 0 or time it at 100 MHz.

Global routing overflowed 10 gcell edges by one track each before repair
(run 41: 3) and 2 after it (run 41: 4), all isolated and each with free
tracks on a neighbouring layer. Detailed routing ended with no violation,
so the floorplan meets the acceptance rule of section 14.8 with the
spares in it.

At global route, repair resized 10,011 cells, 8,174 of them to SLVT, for
one endpoint 12.9 ps short (lane 4's ``sum6[18]``), and the SLVT share
went from 13.0% to 22.4%, over the layout's 20% target. Release 3.0's
repair met there with no change, so nothing of this kind happened in run
41. Run 47 adds release 2.0's SLVT recovery after that repair.

4. Congestion and density by region
===================================

The congestion map is the open router's global routing of the global
route stage's DEF, with the flow's layers and adjustments, as in run 41.
The table below gives each region beside run 41's, in um2 and percent.

================  ========  =========  ========  =========  ========  =======  ===========
Region            Room      Cells      Density   Mean use   Max use   >= 90%   >= 90%,
                                                                               run 41
================  ========  =========  ========  =========  ========  =======  ===========
west band         1,918.0   1,232.6    64.3%     66.3%      94.6%     20       18
channel 0         800.5     568.1      71.0%     77.2%      100.0%    102      112
channel 1         707.4     418.1      59.1%     73.5%      97.3%     121      48
channel 4         707.4     404.7      57.2%     73.1%      100.0%    135      154
channel 5         707.4     449.0      63.5%     76.7%      100.0%    230      97
channel 2         707.4     411.5      58.2%     75.0%      100.0%    313      243
channel 3         707.4     474.5      67.1%     75.6%      100.0%    134      13
south strip 0     911.6     587.6      64.5%     68.5%      97.3%     8        12
south strip 1     910.4     572.4      62.9%     67.3%      97.3%     16       14
south strip 4     910.4     549.2      60.3%     66.4%      100.0%    12       17
south strip 5     910.4     589.5      64.8%     66.8%      97.3%     16       16
south strip 2     910.4     564.6      62.0%     65.6%      100.0%    5        12
south strip 3     910.4     570.3      62.6%     64.9%      100.0%    8        4
south pins        403.8     159.0      39.4%     63.7%      94.4%     2        7
================  ========  =========  ========  =========  ========  =======  ===========

No gcell of any region is over 100%. The standard cells fill 7,392.1 um2
of the 11,719.3 um2 beside the tables at global route, 63.1% (run 41:
61.5%). On the routed layout the floorplan check reads 62.95% of the
11,743.3 um2 room, 62.09% without the spares, and cells and tables over
73.76% of the core, under the 82% limit. The channels hold more gcells at
90% or more than in run 41, channels 5, 2 and 3 most, since the groups sit
in the channels' cooler sites and push the lanes' cells into the rest;
channel 2 rose from 243 to 313. The spread at SS that the SLVT swaps gave
repair moved cells too, and run 47's map is the one to compare with the
final layout's.

5. Timing by endpoint class
===========================

The final netlist was timed on its own extraction in the func mode at SS,
and every endpoint with less than 60 ps of setup slack was classed. None
fails. The table below gives each class.

=====================  =========  ============
Class                  Endpoints  Least setup
=====================  =========  ============
lane stage 5           1          +59.3 ps
lane stage 7           1          +55.7 ps
lane stage 8           1          +59.4 ps
rd_grant               -          +165.6 ps
rd_reg, rd_quad        -          +193.0 ps
write-back, op_ready   -          +255.6 ps
scan_out               -          +95.4 ps
tdo                    -          +52.4 ps
=====================  =========  ============

This margin comes from the SLVT swaps of section 3 and is not the
release's: run 47 takes the share back to about 12%. Hold at SS is +24.7 ps
at its least.

6. What was not checked
=======================

This run's timing is the layout's own, and it was not signed off. The ECO
round of this run read -9.4 ps at SS on the flow's constraints, on the
scan_en path into a clock gate's test enable that the sign-off's func and
capture modes hold at 0. The congestion map is the open router's and not
that of the layout tool's global routing, whose overflow is the one given
in section 3.
