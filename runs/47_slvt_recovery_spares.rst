.. ============================================================================
.. 47_slvt_recovery_spares.rst : release 3.1 with SLVT recovery at global route
.. ============================================================================

===========================================================
Run 47: release 3.1 with SLVT recovery after global routing
===========================================================

1. Cause and fix
================

In run 46 the repair at global route sized 10,011 cells, 8,174 of them
to SLVT, for one endpoint 12.9 ps short, and the SLVT share rose from
13.0% to 22.4%, over the layout's 20% target. The repair takes the whole
swap in one step, so no setting of its own bounds it. Release 2.0 met the
same in run 36 and follows that repair with a recovery step, which takes
SLVT cells with at least 15 ps of setup slack back to LVT, most slack
first, while the share stays above an aim. Release 3.1 now uses release
2.0's global route stage as it stands, with the aim set by its stage hook
to 12%, release 3.0's share (11.2%) with room for the spares' own SLVT
gates.

The spare check of run 46 also found the tck group in lane 1's channel
built with that region's SLVT gates. Its gates are now LVT wherever it
stands, since a fix there lands in the TAP's slow logic. The stage was
rerun from the spare stage on:

.. code-block:: text

   make spares-layout spares-gds spares-release-views

2. Results
==========

The recovery read:

.. code-block:: text

   8_global_route_repaired wns 9.1 ps  core 47.5 ps  ... slvt 22.7%
   slvt: 5375 cells back to LVT, 11 kept for their slack, 6051 SLVT of
   50433 cells (12.0%), aim 12.0%
   8_global_route   wns 9.1 ps  core 15.7 ps  ... slvt 11.8%

The table below gives the layout's own figures beside run 46's, at SS
and FF with both corners loaded.

==========================  ==============  ==============
Figure                      Run 46          Run 47
==========================  ==============  ==============
SLVT share, all cells       22.4%           11.8%
global route, worst setup   +28.1 ps        +15.7 ps
final, worst setup          +24.4 ps        +17.2 ps
final, hold                 +9.9 ps         +9.5 ps
overflow before repair      10 gcell edges  6 gcell edges
overflow after repair       2 gcell edges   1 gcell edge
detailed-route violations   0               0
insertion, skew at SS       not read        315.1 ps, 37.6 ps
==========================  ==============  ==============

Repair still swaps the same cells first, and the recovery gives back all
but 11 of them, so the share meets the plan's estimate of about 11.8%
and release 3.0's timing. The congestion map at global route differs
from run 46's by a few gcells in each region (channel 2: 321 gcells at
90% or more, run 41: 243), and every region stays at or under 100%.

3. First sign-off attempt
=========================

The first sign-off of this layout stopped at the structure and crossing
checks, whose netlist reader refused the final netlist:

.. code-block:: text

   ERROR structure    0 of 1 items passed
     Cannot add cell `\spare_clk_00_tielo' because a signal with the same
     name was already created

Each group's tie-low net had been named after its tie-low cell. The nets
are now ``spare_*_low`` and ``spare_*_high``, and the layout was rebuilt
from the spare stage. Run 48 is the sign-off of that layout.

4. What was not checked
=======================

The figures above are the layout's own. The stopped sign-off left the
timing, layout and deck checks unrun on the layout with the old net
names.
