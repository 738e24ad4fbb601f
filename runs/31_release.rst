.. ============================================================================
.. 31_release.rst : both releases signed off with the release bars
.. ============================================================================

=====================================================
Run 31: releases 1.0 and 1.1 with the release bars
=====================================================

1. Run
======

Both configurations ran the complete sign-off with the release bars,
one after the other: release 1.0 at commit 0a70392 and release 1.1 at
commit fbfdc62, which differ in documents, bad inputs of checks and make
rules alone, not in any input of the sign-off:

.. code-block:: text

   signoff run signoff/sfu.toml --release
   signoff run signoff/sfu_eco.toml --release

Release 1.0's configuration now takes its modes and settings from
``signoff/sfu_common.toml``, which it shares with release 1.1, and its
views from ``views/release_1.0``, with the TAP table built from the TAP
sections of its interface document as released. Its layout is the one
that release 1.0's unchanged flow rebuilds, byte for byte (run 32).
Nothing is open for either: there is no ``signoff/pending``.

2. Result
=========

.. code-block:: text

   PASS  lock         2 of 2 items passed, 3 s
   PASS  rebuilt      14 of 14 items passed, 33 s
   PASS  slack        63 of 63 items passed, 394 s
   PASS  lvs          7 of 7 items passed, 540 s
   PASS  mutants      2 of 2 items passed, 1755 s
   PASS  drc          3 of 3 items passed, 1788 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sfu: 30 passed; not applicable: frozen, antenna, levels, faults

.. code-block:: text

   PASS  lock         2 of 2 items passed, 4 s
   PASS  rebuilt      14 of 14 items passed, 16 s
   PASS  bench        16 of 16 items passed, 226 s
   PASS  slack        63 of 63 items passed, 347 s
   PASS  frozen       6 of 6 items passed, 413 s
   PASS  lvs          7 of 7 items passed, 637 s
   PASS  gatesim      24 of 24 items passed, 1026 s
   PASS  mutants      2 of 2 items passed, 1189 s
   PASS  drc          3 of 3 items passed, 1235 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sfu_eco: 31 passed; not applicable: antenna, levels, faults

Release 1.0 took 40 minutes and release 1.1 28, the first beside a
clean-checkout build that did not finish, since its machine was shut
down; run 32 rebuilt both releases again. Both held every recorded figure within its bar, so
release 1.0's figures are those of run 24 and release 1.1's those of run
30: setup +25.2 ps and hold +9.2 ps for both, 48.45 and 48.45 mW. The
committed views of each release equalled those just built, release 1.0's
in ``views/release_1.0`` and release 1.1's in ``views/``. The frozen
check of release 1.1 again found release 1.0's ports, pins, pin order,
outline, clock tree and placement unchanged, with 30 cells added and none
moved.

The DRC deck ran on its usual draw of 59 of the die's 294 windows;
run 33 drew nineteen more seeds on release 1.1's layout.
