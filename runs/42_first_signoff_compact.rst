.. ============================================================================
.. 42_first_signoff_compact.rst : first sign-off of the compact derivative
.. ============================================================================

=================================================
Run 42: first sign-off of the compact derivative
=================================================

1. Run
======

Run 41's layout was signed off as it stood, with release 3.0's
configuration and its own feed points:

.. code-block:: text

   signoff run signoff/sfu_compact.toml

The hand-off views were not yet built, so the configuration had no
``[[rebuilt]]`` entries. The run took 45 minutes beside the own checks of
the same layout.

2. Result
=========

Every check passed but the record, which has no row of release 3.0 until
a run records one:

.. code-block:: text

   PASS  frozen       2 of 2 items passed, 753 s
   PASS  slack        63 of 63 items passed, 749 s
   PASS  ir           2 of 2 items passed, 1678 s
           note: static, with ideal supplies: VDD at the 16 points of power.sources; VSS at the 12 points of power.sources
   PASS  drc          3 of 3 items passed, 1814 s
           note: the deck ran on 50 of the die's 247 windows; --seed draws others
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sfu_compact: run once with --record, and commit it
   figures: synth_cells=44717 die_area_um2=22097 core_area_um2=21447 cell_area_um2=7205.2
     wire_length_um=2.8154e+05 power_mw=48.184 setup_slack_ns=0.029156 hold_slack_ns=0.009705
   SIGNOFF FAIL sfu_compact (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

The frozen check found every port of release 1.0's final DEF on its edge
and in its order along it. The die, 22,097 um2, meets the goal of 22,190
um2. Worst setup is +29.2 ps and worst hold +9.7 ps over every mode at SS
and FF, against +25.2 and +9.2 ps for release 1.1 (run 30). The workload's
power is 48.18 mW with each table at 1.5 mW more (release 1.1: 48.45 mW),
and the static drop reads 1.17% on VDD, under the 2.4% limit, where
release 1.1 read 0.93% with six bumps of each net. Power and drop are
estimates, since the tables have a typical view only.

3. What followed
================

The hand-off views were built from this layout and committed, with their
``[[rebuilt]]`` entries, and run 43 recorded the figures. No layout change
was needed.
