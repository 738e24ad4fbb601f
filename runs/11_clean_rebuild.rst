.. ============================================================================
.. 11_clean_rebuild.rst : make signoff from a clean copy of the sources
.. ============================================================================

=====================================
Run 11: rebuild from a clean checkout
=====================================

1. Run
======

A fresh clone of commit f1bb590, with its build folder empty, ran
``make signoff``: synthesis, the layout through the ECO round, the GDS,
the hand-off views, the complete sign-off, the floorplan check with its
bad cases and the own checks. It differs from run 09 in the tables'
1.5 mW of run 10 and the hand-off views. The clone had no locked folder
beside it, so the lock check had nothing to compare.

2. Result
=========

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   figures: ... die_area_um2=18543 core_area_um2=17948 cell_area_um2=4648.4 power_mw=32.775
            period_ns=1.0667 setup_slack_ns=0.015492 hold_slack_ns=0.009826
   SIGNOFF PASS sfu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   scan check: PASS 16 chains shifted and matched
   mbist check: PASS IDCODE 15f75001, BYPASS, MBIST clean and with macro 5 in fail bit 5 alone
   xprop check: PASS op_ready, rd_grant, wb_valid and tdo known over 1240 clk samples after rst_n and trst_n
   slvt check: PASS
   clock check: PASS slow
   clock check: PASS fast
   signoff: exit 0

Every figure of run 09 came out the same, to the last digit of the
record, so the flow repeats exactly at its pinned thread count. The run
took about 22 minutes.

3. Open
=======

The clock check read the FF parasitics at both corners, since it took the
first file in name order. The sign-off's three files are identical on this
kit, so its figures stand, and the check now reads each corner's own file.
