.. ============================================================================
.. 36_slvt_recovery.rst : SLVT back to LVT after global routing
.. ============================================================================

=============================================
Run 36: SLVT recovery at global route
=============================================

1. Change
=========

Run 35 met timing at global route with 22.5% of the cells SLVT, so the
share, not the slack, was the miss. Its global routing stage was replaced
by one that runs the same repair and then takes SLVT cells back to LVT.
The stages ahead of global routing were not run again.

The speed grade's global routing stage runs the same repair, then takes
SLVT cells back to LVT, most slack first, until 18% of the cells are SLVT.
A swap that leaves less than 15 ps on the cell's own paths or on its
drivers' is taken back. Hold is repaired after the swaps. Clock tree
cells, clock gates and cells that the flow holds keep their cells. The
stages ahead of global routing were not run again.

2. Result
=========

.. code-block:: text

   8_global_route_repaired wns 8.9 ps  tns 0.0 ps  slvt 22.8%
   slvt: 2409 cells back to LVT, 1 kept for their slack, 9056 SLVT of 50312 cells (18.0%), aim 18.0%
   8_global_route   wns 8.6 ps  tns 0.0 ps  hold 10.0 ps  slvt 17.8%
   10_final         wns 6.8 ps  tns 0.0 ps  hold  8.7 ps  slvt 17.8%
   11_eco           wns 6.8 ps  tns 0.0 ps  hold  8.7 ps  slvt 17.8%

The figures of the two runs at SS, in the layout's own view with both
corners loaded, are listed below.

================================  ============  ============
Figure                            Run 35        Run 36
================================  ============  ============
worst setup at global route       +8.9 ps       +8.6 ps
total negative slack              0             0
SLVT share at global route        22.5%         17.8%
worst setup after extraction      not reached   +6.8 ps
worst hold after extraction       not reached   +8.7 ps
router's violations               0             0
================================  ============  ============

The final netlist was timed on the layout's own parasitics in every mode
by the endpoint report (``make speed-timing``): no endpoint fails. Setup
is +7.4 ps at SS in func, capture and mbist and +30.9 ps at FF, hold
+24.7 ps at SS and +10.1 ps at FF. The output groups read at SS
+121.0 ps at ``rd_grant``, +109.2 ps at ``rd_reg`` and ``rd_quad``,
+175.3 ps at the write-back port, +81.9 ps at ``scan_out`` and +69.9 ps at
``tdo``.

The swaps cost 0.3 ps of the worst slack at global route and took 4.7
points off the share. Release 1.0's layout has 11.5%.

The worst path of the final report is lane 4's squarer
(``multiplier4[1]`` into ``square5[17]``, +10.3 ps at SS), as in release
1.1. Its wires are all under 13 fF, and its only slow edge (134 ps) is an
RVT INVx1 that drives 13 pins, so logic and sizing, not wire, set it.
Lane 4's registers stand half a column west of their column and take their
clock from lane 1's tap, as in release 1.0, and the path keeps its slack,
so no region per lane column was tried.
