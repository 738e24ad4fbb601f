.. ============================================================================
.. 44_clean_rebuild.rst : four releases rebuilt and signed off
.. ============================================================================

=============================================================
Run 44: four releases from a clean checkout, release bars
=============================================================

1. Run
======

Commit d3448dd was cloned into an empty folder, with ``build`` linked to
an empty folder outside the checkout, and the whole sign-off ran there
with the release bars:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It built release 1.0 through its ECO round, GDS and hand-off, then ran
the three chains side by side: release 1.0's sign-off and own checks
followed by release 1.1's ECO, sign-off and own checks; release 2.0's
sources, synthesis at 1.0 GHz, layout, GDS, hand-off, testbench diff,
sign-off and checks; and release 3.0's sources, synthesis, layout in the
compact outline, GDS, hand-off, testbench diff, sign-off, floorplan
checks and own checks, each check with its bad inputs. The layouts ran
at eight threads each, and the sign-off runs took turns one at a time.
It took 169 minutes and ended with exit 0, beside three DRC draws on
release 3.0's layout (run 45) and a run of release 3.0's two CI steps in
another clean clone for their first 18 minutes.

Release 3.0's sign-off compares its figures with its recorded row, which
run 43 wrote after the clone was made. The clone was therefore advanced
to commit 645c627, which adds only that row to ``runs/signoff.csv``,
before any of its sign-off runs began. A hold on the turn's lock from
outside the clone kept its first sign-off from starting while run 43
still ran, for memory, and was let go by hand a few minutes after run 43
ended. Later commits add run records, documents, the drop map and DRC
window reports, the testbench diff's release-neutral messages, and make
signoff's making of release 1.1's sources before its chains (section 3),
none of which changes a layout.

2. Result
=========

Every sign-off passed with the release bars, and every own check and
bad input of each chain passed as it should:

.. code-block:: text

   SIGNOFF PASS sfu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   check-own: PASS check-scan check-mbist check-xprop check-slvt check-clock check-capture
   lef regions: PASS 954 pins equal, every obstruction within the released one
   SIGNOFF PASS sfu_eco: 30 passed; not applicable: lock, antenna, levels, faults
   tb diff: PASS 6 files, 1 line differs, the IDCODE 0x35F75001
   SIGNOFF PASS sfu_1ghz: 30 passed; not applicable: lock, antenna, levels, faults
   check-own: PASS check-scan check-mbist check-xprop check-slvt check-clock check-capture check-table-access report-scan-enable
   signoff-release_2.0: exit 0
   tb diff: PASS 6 files, 1 line differs, the IDCODE 0x45F75001
   PASS  rebuilt      14 of 14 items passed, 14 s
   PASS  frozen       2 of 2 items passed, 493 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sfu_compact: 30 passed; not applicable: lock, antenna, levels, faults
   floorplan check (routed, sfu_final.def): 13 passed, 0 failed
   check-own: PASS check-scan check-mbist check-xprop check-slvt check-clock check-capture check-table-access report-scan-enable
   signoff-release_3.0: exit 0
   check-own: PASS check-scan check-mbist check-xprop check-slvt check-clock check-capture check-table-access report-scan-enable
   signoff-release_1.0: releases 1.0 and 1.1, exit 0
   signoff: exit 0

Each sign-off's record check held its figures within 2% of the committed
rows (18 of 18 for each), so release 3.0's clean build signs off with the
figures of run 43.

The clone has no lock beside it, so the sign-off found the lock check not
applicable there. ``signoff lock`` passed in the work tree. The four
releases came out byte for byte as recorded, releases 1.0 to 2.0 as in
runs 32 and 40 and release 3.0 as in run 43:

============================  ============  ============  ============  ============
File (SHA-256, first bytes)   Release 1.0   Release 1.1   Release 2.0   Release 3.0
============================  ============  ============  ============  ============
final DEF                     216c039d...   4c344839...   cdcaba8b...   be617197...
final GDS                     e9853bdb...   a9500c12...   22bab384...   d8299e76...
last database                 4ff631fa...   9af06f26...   a4ba9674...   5242360e...
hand-off manifest             8a637043...   4888c8e0...   06b82c39...   44a14d55...
============================  ============  ============  ============  ============

The static drop of releases 1.0 and 2.0, whose feed points now stand in
a file of release 1.0's bump array, is the same as in run 40 to the
microvolt (0.93% and 0.97% of VDD), and so is their power. Release 1.1 reads 0.93% and 48.45 mW, as in run 40.

3. What was found
=================

Releases 2.0 and 3.0 both read release 1.1's patched sources for their
testbench diffs, and in this run their chains could have made them at
the same time. Release 3.0's chain made them once, and they were checked
equal to a fresh copy of the RTL and testbench with the ECO's patches
before release 1.1's ECO read them. ``make signoff`` now makes them
before its chains start.

After it, ``.ci/run`` ran in another clean clone of commit 529b9e4 with an
empty HOME and passed its eight steps (8 passed, 0 failed) in 12 minutes.
That clone had no lock beside it, so its lock check was not applicable.
