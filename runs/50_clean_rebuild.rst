.. ============================================================================
.. 50_clean_rebuild.rst : six sign-offs from a clean checkout, release bars
.. ============================================================================

=================================================================
Run 50: releases 1.0 to 3.1 and the rehearsal from a clean checkout
===================================================================

1. Run
======

Commit c59c957 was cloned into an empty folder, with ``build`` linked to
an empty folder outside the checkout, and the whole sign-off ran there
with the release bars, at the chains' pinned thread counts (layouts at
eight threads, the rehearsal at four, DRC draws at three):

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It started at 17:07. The session that ran it ended before the run did, so
the run was stopped by hand at the point given in section 2; this record
gives what had finished by then. It is not a complete run of the target: release 3.1's chain had
not ended.

2. Result
=========

.. code-block:: text

   SIGNOFF PASS sfu: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS sfu_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS sfu_1ghz: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS sfu_compact: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS sfu_spares: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS sfu_metal: 30 passed; not applicable: antenna, rebuilt, levels, faults
   signoff-release_1.0: releases 1.0 and 1.1, exit 0
   signoff-release_2.0: exit 0
   signoff-release_3.0: exit 0
   tb diff: PASS 6 files, 1 line differs, the IDCODE 0x55F75001 (release 3.1)
   tb diff: PASS 6 files, 1 line differs, the IDCODE 0x65F75001 (rehearsal)
   check-own NL_RELEASE=3.1: PASS check-scan check-mbist check-xprop check-slvt check-clock check-capture check-table-access report-scan-enable

All six sign-offs passed with the release bars, the rehearsal's with its
record compared (18 of 18 figures) and no repair step. Each chain's own
checks and bad inputs of releases 1.0 to 3.0 passed, and release 3.1's
own checks passed. The run was stopped while the rehearsal's DRC draws of
seeds 7 to 10 still ran, so the rehearsal's own checks after its
sign-off (its bad inputs, the MBIST and TAP check on its netlist and the
window check) and the total time were not reached.

Final DEF checksums (SHA-256, first bytes), equal to run 44's for
releases 1.0 to 3.0 and to run 48's for release 3.1:

.. code-block:: text

   release 1.0   216c039d    release 1.1   4c344839
   release 2.0   cdcaba8b    release 3.0   be617197
   release 3.1   c7735fd9    rehearsal     fdef3daf

3. DRC windows of the rehearsal
===============================

The rehearsal's sign-off draw and the draws of seeds 2 to 7 passed; seeds
8 to 10 were running when the run was stopped. Judged together
(``make metal-drc-windows``), the seven draws checked 7 of the 9 windows
that hold a changed shape, as in run 49:

.. code-block:: text

   run build/signoff/sfu_metal: 50 windows, 50 new, 50 of 247 covered
   run build/signoff/drc_metal_seed2: 50 windows, 32 new, 82 of 247 covered
   run build/signoff/drc_metal_seed3: 50 windows, 24 new, 106 of 247 covered
   run build/signoff/drc_metal_seed4: 50 windows, 17 new, 123 of 247 covered
   run build/signoff/drc_metal_seed5: 50 windows, 15 new, 138 of 247 covered
   run build/signoff/drc_metal_seed6: 50 windows, 8 new, 146 of 247 covered
   run build/signoff/drc_metal_seed7: 50 windows, 10 new, 156 of 247 covered
   changed column  4 row 11  unchecked  2 cells and nets: net _008093_ net _008094_
   changed column  4 row 12  unchecked  1 cells and nets: net _008094_
   changed: 0 cells added (0 of them fill and decap), 0 removed, 11 nets changed, in 9 windows, 7 checked, 2 unchecked
   drc windows: FAIL windows with added cells or changed nets that no run checked

Column 4 rows 11 and 12 hold bit 28's change beside the revision pairs;
their neighbours in column 5, with the same two nets, were checked and
clean. The draws favour windows dense with cells, and these two lie at
the die's north-west, so further seeds may not reach them; they stay
open (review finding R37).
