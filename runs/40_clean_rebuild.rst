.. ============================================================================
.. 40_clean_rebuild.rst : three releases rebuilt and signed off
.. ============================================================================

=============================================================
Run 40: three releases from a clean checkout, release bars
=============================================================

1. Run
======

Commit c65b759 was cloned into an empty folder, with ``build`` linked to
an empty folder outside the checkout, and the whole sign-off ran there
with the release bars:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release

It built release 1.0, signed it off and ran its floorplan and own checks,
then release 1.1 by its ECO, then release 2.0 (the patched sources,
synthesis at 1.0 GHz, the layout on release 1.0's floorplan, the GDS and
the hand-off), its testbench diff and bench bad input, its sign-off, its
floorplan check and its own checks, each check with its bad inputs. It
took 190 minutes and ended with exit 0, beside four DRC draws on release
2.0's layout and a run of ``.ci/run`` on a later commit for its first
hour.

2. Result
=========

.. code-block:: text

   SIGNOFF PASS sfu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   check-own: PASS check-scan check-mbist check-xprop check-slvt check-clock check-capture
   lef regions: PASS 954 pins equal, every obstruction within the released one
   SIGNOFF PASS sfu_eco: 30 passed; not applicable: lock, antenna, levels, faults
   check-own: PASS check-scan check-mbist check-xprop check-slvt check-clock check-capture check-table-access report-scan-enable
   handoff: 16 views in build/sfu_1ghz/handoff
   tb diff: PASS 6 files, 1 line differs, the IDCODE 0x35F75001
   PASS  rebuilt      14 of 14 items passed, 14 s
   PASS  frozen       4 of 4 items passed, 467 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sfu_1ghz: 30 passed; not applicable: lock, antenna, levels, faults
   floorplan check (placed, 6_detail_place.def): 13 passed, 0 failed
   check-own: PASS check-scan check-mbist check-xprop check-slvt check-clock check-capture check-table-access report-scan-enable
   signoff: exit 0

The clone has no lock beside it, so the sign-off found the lock check not
applicable there. ``signoff lock`` passed in the work tree of the same
commit. The three releases came out byte for byte as recorded:


============================  ==============  ==============  ==============
File (SHA-256, first bytes)   Release 1.0     Release 1.1     Release 2.0
============================  ==============  ==============  ==============
final DEF                     216c039d...     4c344839...     cdcaba8b...
final GDS                     e9853bdb...     a9500c12...     22bab384...
last database                 4ff631fa...     9af06f26...     a4ba9674...
hand-off manifest             8a637043...     4888c8e0...     06b82c39...
============================  ==============  ==============  ==============

Releases 1.0 and 1.1 gave run 32's checksums, and release 2.0 those of
run 38's build, whose views are committed (``rebuilt``, 14 of 14 for each
release). Every figure of the three records matched (``record``, 18 of 18
for each). Release 2.0's figures repeated run 38's: setup +16.6 ps and
hold +9.6 ps (0.016617 and 0.00957 ns), 50.82 mW, 45,184 synthesized
cells, and its own checks repeated run 38's (IDCODE 35f75001, 17.77% SLVT,
insertion 313.8 ps at SS). The 110 bad inputs of the own checks, the
floorplan checks, the abstract check and the bench cases of releases 1.1
and 2.0 each failed or stopped as they should, release 1.0's layout among
them as the bad input of release 2.0's scan_en report.

3. DRC draws
============

Four draws of the DRC windows on release 2.0's layout, the release run's
(run 38) and seeds 2 to 4, all passed:

.. code-block:: text

   signoff run signoff/sfu_1ghz.toml --only drc --seed N --out build/signoff/drc_1ghz_seedN

   run build/signoff/sfu_1ghz: 59 windows, 59 new, 59 of 294 covered
   run build/signoff/drc_1ghz_seed2: 59 windows, 36 new, 95 of 294 covered
   run build/signoff/drc_1ghz_seed3: 59 windows, 27 new, 122 of 294 covered
   run build/signoff/drc_1ghz_seed4: 59 windows, 17 new, 139 of 294 covered

155 windows of release 2.0's layout were not drawn.

4. Continuous integration
=========================

``.ci/run`` ran on commit e5bbb1b in a clean clone with an empty HOME,
beside this run, and passed: 6 passed, 0 failed, in 20 minutes 12
seconds. Its build folder held the results of an earlier run on commit
8eafb41, which started from an empty folder beside run 38's sign-off and
took 16 minutes 42 seconds. That run failed only release 2.0's floorplan
check, whose reference, release 1.0's final DEF, CI does not build; the
check now compares with release 1.0's power grid stage, which CI makes
first.
