.. ============================================================================
.. 59_clean_rebuild.rst : clean checkout, seven releases and the rehearsal
.. ============================================================================

=====================================================================
Run 59: clean checkout, seven releases and the rehearsal signed off
=====================================================================

1. Run
======

Commit 1f646ea was cloned into a new folder with ``build`` linked to an
empty folder, and the whole rebuild was run with the release bars:

.. code-block:: text

   make signoff SIGNOFF_FLAGS=--release      (153 min 40 s)

It built release 1.0 from the RTL to the GDS and its hand-off, the
patched sources and release 3.1's layout first, then ran its five chains
side by side, with the nine sign-off runs taking turns. Release 2.0.1's
steps ran in the release 2.0 chain, after release 2.0's. Commit d41b814,
which followed, changes the specification's text alone.

2. Result
=========

.. code-block:: text

   == release_1.0
   SIGNOFF PASS sfu: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS sfu_eco: 30 passed; not applicable: lock, antenna, levels, faults
   signoff-release_1.0: releases 1.0 and 1.1, exit 0
   == release_2.0
   SIGNOFF PASS sfu_1ghz: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS sfu_1ghz_repair: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS sfu_eco_repair: 30 passed; not applicable: lock, antenna, levels, faults
   signoff-release_2.0: releases 2.0 and 2.0.1, exit 0
   == release_3.0
   SIGNOFF PASS sfu_compact: 30 passed; not applicable: lock, antenna, levels, faults
   signoff-release_3.0: exit 0
   == release_3.1
   SIGNOFF PASS sfu_spares: 30 passed; not applicable: lock, antenna, levels, faults
   SIGNOFF PASS sfu_metal: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   signoff-release_3.1: releases 3.1 and the rehearsal, exit 0
   == release_3.1.1
   SIGNOFF PASS sfu_repair: 30 passed; not applicable: lock, antenna, levels, faults
   signoff-release_3.1.1: exit 0
   signoff: exit 0

Every release's views were rebuilt byte for byte (``rebuilt``), and
every record figure lay within its bounds (``record``). The lock check
found no locked copy to compare with in the clone and was not applicable
there; it passed in the project's own checkout (runs 57 and 58). Every own check and bad input passed or failed as it
should in every chain, among them the bad inputs of the table-access and
scan_en checks that read release 1.0's final netlist and sign-off
parasitics, in the chains of releases 1.1, 2.0, 2.0.1, 3.0, 3.1 and
3.1.1, the rehearsal's DRC draws, and release 2.0.1's reset reach check
with release 2.0's layout failing it.

3. Continuous integration
=========================

Before this run, ``.ci/run`` passed its fourteen steps in a clean clone
of commit 1f646ea with an empty ``HOME`` and build folder in 10 minutes
41 seconds (``14 passed, 0 failed``).
