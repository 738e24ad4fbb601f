.. ============================================================================
.. 41_first_trial_compact.rst : first floorplan of the compact derivative
.. ============================================================================

=================================================
Run 41: first floorplan of the compact derivative
=================================================

1. Run
======

Release 3.0's RTL (release 1.1's with the IDCODE version 4) was
synthesized at 937.5 MHz with release 1.0's constraints and laid out in
the fixed core of 416 macro steps by 221 row pairs (implementation
specification, section 14.3), with the first floorplan of section 14.4:
columns of 63 macro steps, channels of 10.496 um and a west band of
16.072 um. Every stage after the floorplan was release 1.0's script with
the derivative's settings, in ``build/sfu_compact`` at eight threads:

.. code-block:: text

   make compact-synth compact-layout compact-gds
   make compact-congestion MAP_STAGE=8_global_route
   make compact-timing TC_MODES=func TC_CORNERS=SS TC_MARGIN=60 ...

The first pass of this run had three bump rows, since the stage hook then
sized the array from the core. With the plan's four columns by two rows
the grid's M8 and M9 straps moved, and the run was repeated from the
power grid stage. Every figure below is the repeat's, and none differed
from the first pass.

2. Synthesis and floorplan
==========================

Synthesis gave 44,729 cells and 5,611 registers, against release 1.1's
45,395 and 5,611, and 5,989 um2 of standard cells (release 1.1: 6,022 um2).
The outline report reads:

.. code-block:: text

   cells 6159.9 um2, macros 8426.9 um2 in a fixed core of 416 steps by 221
   row pairs: 179.712 x 119.340 um (ratio 1.506), die 181.872 x 121.500 um
   (22097.4 um2), starting utilization 68.01%, column pitch 27.216 um,
   channel 10.496 um
   floorplan: west band 16.07 um wide, columns of 27.216 um from x 17.152,
   channel 10.496 um, tables at y 78.384 and 35.280
   floorplan: 952 pins on release 1.0's edges in its order

One table clock gate, lane 0's table A, landed on a tap cell in the
narrower channel, and detailed placement stopped on the overlap. The
floorplan now puts such a gate just west of the tap.

3. Placement, tree and global routing
=====================================

The layout's own figures by stage, at SS and FF with both corners loaded,
are listed below. Utilization counts the cells, taps and tables over the
core.

==============  ============  ==========  ======  ======  =======  ==================================
Stage           Worst setup   Hold        Util.   SLVT    Cells    Note
==============  ============  ==========  ======  ======  =======  ==================================
global place    -42.8 ps      -8.4 ps     71.2%   12.6%   46,484   registers and outputs, ideal clocks
detail place    -37.7 ps      +0.7 ps     71.8%   14.3%   47,765   as above
clock tree      +20.4 ps      +10.0 ps    73.2%   11.3%   49,372   propagated clocks, all endpoints
global route    +11.6 ps      +10.2 ps    73.5%   11.2%   50,072   after repair on the global routes
final           +23.5 ps      +10.0 ps    73.5%   11.2%   50,073   extracted wires, after the ECO round
==============  ============  ==========  ======  ======  =======  ==================================

The cell counts leave out the 4,679 taps and the 12 tables. Release 1.0's
layout read +26.3 ps at detail place, so the smaller core costs about 64
ps before the tree, where repair makes it up.

Global routing overflowed 3 gcell edges by one track each before repair
and 4 after it (release 1.0: 1), all isolated and each with free tracks
on a neighbouring layer. The worst lie at the top of lane 0's table B
(the table clock net, capacity 5, usage 6) and in lane 5's channel.
Detailed routing then ended with no violation, so the floorplan meets the
acceptance rule of section 14.8 on its first trial.

4. Congestion and density by region
===================================

The congestion map is the open router's global routing of the global
route stage's DEF, with the flow's layers and adjustments. Each region's
room is its area less the tables and their halos, and usage is that of
the region's gcells. The table below gives each region.

================  ========  =========  ========  =========  ========  =======
Region            Room      Cells      Density   Mean use   Max use   >= 90%
================  ========  =========  ========  =========  ========  =======
west band         1,918.0   1,219.0    63.6%     66.5%      100.0%    18
channel 0         800.5     523.3      65.4%     74.6%      100.0%    112
channel 1         707.4     334.3      47.3%     69.9%      97.3%     48
channel 4         707.4     419.4      59.3%     71.2%      100.0%    154
channel 5         707.4     428.1      60.5%     74.2%      100.0%    97
channel 2         707.4     482.5      68.2%     74.5%      100.0%    243
channel 3         707.4     424.5      60.0%     69.4%      94.3%     13
south strip 0     911.6     604.7      66.3%     69.4%      97.3%     12
south strip 1     910.4     553.7      60.8%     67.6%      97.2%     14
south strip 4     910.4     559.2      61.4%     66.2%      97.3%     17
south strip 5     910.4     530.2      58.2%     65.8%      97.3%     16
south strip 2     910.4     567.2      62.3%     67.1%      100.0%    12
south strip 3     910.4     557.9      61.3%     64.4%      100.0%    4
south pins        403.8     156.7      38.8%     62.7%      94.4%     7
================  ========  =========  ========  =========  ========  =======

Areas are in um2. No gcell of any region is over 100%. The standard cells
fill 7,204.1 um2 of the 11,719.3 um2 beside the tables, 61.5% (the plan
estimated about 63%). The channels are the busiest regions, as expected
with each lane's first stages moved into them, and channel 2 has the most
gcells at 90% or more. The south pins' strip, two gcell rows along the
south edge, holds the 858 read and write-back pins at 0.144 um or more
apart and reads 62.7% on average and 94.4% at most, so the pins are
reached with room. ``doc/images/sfu_compact_congestion.png`` shows the
map, with the tables outlined (their own gcells read high because the
tables block M1 to M4), and ``doc/images/sfu_compact_placement.png`` the
placement.

5. Timing by endpoint class
===========================

The final netlist was timed on its own extraction in the func mode at SS,
and every endpoint with less than 60 ps of setup slack was classed. None
fails. The table below gives each class.

=====================  =========  ============
Class                  Endpoints  Least setup
=====================  =========  ============
lane stage 4           1          +59.9 ps
lane stage 5           13         +23.8 ps
lane stage 6           52         +37.5 ps
lane stage 7           144        +31.5 ps
lane stage 8           4          +47.0 ps
rd_data to pair group  1          +43.5 ps
rd_grant               -          +155.3 ps
rd_reg, rd_quad        -          +178.8 ps
write-back, op_ready   -          +202.5 ps
scan_out               -          +72.2 ps
tdo                    -          +65.6 ps
=====================  =========  ============

The worst path is lane 2's squarer (``multiplier4[1]`` to ``square5[17]``),
as release 1.1's was lane 4's. Hold at SS is +25.7 ps at its least.

6. What was not checked
=======================

This run's timing is the layout's own. The sign-off of this layout is run
42. The congestion map is the open router's and not that of the layout
tool's global routing, whose overflow is the one given in section 3.
