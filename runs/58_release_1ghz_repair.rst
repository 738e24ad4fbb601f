.. ============================================================================
.. 58_release_1ghz_repair.rst : release 2.0.1 with the release bars
.. ============================================================================

=====================================================================
Run 58: release 2.0.1 signed off with the release bars at both clocks
=====================================================================

1. Run
======

With the views of run 57 committed and listed under ``[[rebuilt]]``, both
configurations were signed off with the release bars, on the scripts and
sources of commit 3efac6d and run 57's layout, one after the other:

.. code-block:: text

   signoff run signoff/sfu_1ghz_repair.toml --release     (787 s)
   signoff run signoff/sfu_eco_repair.toml --release      (810 s)

2. Sign-off
===========

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 10 s
   PASS  slack        63 of 63 items passed, 174 s
   PASS  frozen       4 of 4 items passed, 190 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sfu_1ghz_repair: 31 passed; not applicable: antenna, levels, faults

   PASS  rebuilt      14 of 14 items passed, 5 s
   PASS  slack        63 of 63 items passed, 171 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sfu_eco_repair: 31 passed; not applicable: antenna, levels, faults

Both runs compared their 14 views with the hand-off's and their figures
with run 57's record, and gave the figures of run 57. The DRC deck ran on
59 of the die's 294 windows in each run; no further draws were made.
