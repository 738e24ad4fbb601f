.. ============================================================================
.. 54_clean_rebuild.rst : five releases and the rehearsal from a clean checkout
.. ============================================================================

=====================================================================
Run 54: releases 1.0 to 3.1 and the rehearsal from a clean checkout
=====================================================================

1. Run
======

Commit 439433a was cloned into an empty folder, with ``build`` linked to
an empty folder outside the checkout, and the whole sign-off ran there
with the release bars, at the chains' pinned thread counts (layouts at
eight threads, the rehearsal at four, DRC draws at three):

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It started at 22:00:19 and ended at 23:38:30 with exit 0, 98 minutes and
10 seconds of wall time (975 minutes of user time) on the 15 cores of
the machine that ran it. The later commits change documents only.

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
   signoff-release_3.1: releases 3.1 and the rehearsal, exit 0
   signoff: exit 0

Every sign-off passed with the release bars, nothing pending, its record
compared with ``runs/signoff.csv``. Every own check of each chain passed
and every bad input failed or stopped as it should, among them:

.. code-block:: text

   check-own (releases 1.0, 1.1, 2.0, 3.0 and 3.1): PASS
   tb diff: PASS, the IDCODE 0x35F75001, 0x45F75001, 0x55F75001 and 0x65F75001
   spare check (sfu_final.def, version 5): 8 passed, 0 failed
   spares-own-checks: exit 0
   metal-drc-draws: PASS every draw passed (seeds 11, 12, 51 and 92)
   mbist check: PASS IDCODE 65f75001 (rehearsal)
   drc windows: PASS every window with added cells or changed nets was checked
   metal-own-checks: exit 0

Final DEF checksums (SHA-256, first bytes). Releases 1.0 to 3.0 equal run
44's, release 3.1 equals run 51's and 52's, and the rehearsal run 53's:

.. code-block:: text

   release 1.0   216c039d    release 1.1   4c344839
   release 2.0   cdcaba8b    release 3.0   be617197
   release 3.1   347da7d8    rehearsal     b6823e52

3. What was not run
===================

The target does not run ``make spares-views-at-top`` or ``make
coverage-estimate``; their figures are run 52's. CI is not part of it.
