.. ============================================================================
.. 17_clean_rebuild.rst : six lanes rebuilt from a clean checkout
.. ============================================================================

==========================================
Run 17: six lanes from a clean checkout
==========================================

1. Run
======

A fresh clone of commit 63d8c84, with an empty build folder, ran ``make
signoff``: synthesis, the layout through the ECO round, the GDS, the
hand-off views, the complete sign-off, the floorplan check with its bad
cases and the own checks with theirs. The clone had no locked folder
beside it, so the lock check had nothing to compare. A second draw of the
DRC windows (seed 2) ran on the layout of run 15 beside it.

2. Result
=========

.. code-block:: text

   figures: bench_instruction_cycles=10.667 bench_result_latency=10 bench_instruction_cycles_one_port=16
            synth_cells=44829 die_area_um2=27739 core_area_um2=27010 cell_area_um2=7173.6 power_mw=48.403
            period_ns=1.0667 setup_slack_ns=0.025096 hold_slack_ns=0.007847
   SIGNOFF PASS sfu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   check-own: PASS check-scan check-mbist check-xprop check-slvt check-clock

The final DEF and netlist came out byte for byte equal to those of run
15, and every figure of the sign-off is the same, so the flow repeats
exactly at its pinned thread count. The DRC draw of seed 2 passed on
another 59 of the 294 windows:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 514 s

The whole rebuild took 49 minutes, most of it in the sign-off.
