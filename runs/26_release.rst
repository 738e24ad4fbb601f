.. ============================================================================
.. 26_release.rst : release 1.0, complete sign-off with the release bars
.. ============================================================================

=====================================
Run 26: release 1.0
=====================================

1. Run
======

The release run is the complete sign-off with the release bars, on the
layout of run 24 as rebuilt by the flow of commit 618b10f, with the views
of commit fdfc052 committed in ``views/``:

.. code-block:: text

   signoff run signoff/sfu.toml -j 8 --release

Nothing is open: there is no ``signoff/pending``, and the record check
held every figure to ``runs/signoff.csv`` of run 24.

2. Result
=========

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 18 s
   PASS  lvs          7 of 7 items passed, 394 s
   PASS  slack        63 of 63 items passed, 617 s
   PASS  clocks       23 of 23 items passed, 2249 s
   PASS  drc          3 of 3 items passed, 2376 s
           note: the deck ran on 59 of the die's 294 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 2455 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sfu: 30 passed; not applicable: frozen, antenna, levels, faults

The figures are those of run 24, listed below.

==============================  ==================================
Figure                          Value
==============================  ==================================
setup, worst (tdo at FF)        +25.2 ps
hold, worst (tdi at FF)         +9.2 ps
workload power at TT            48.45 mW (estimate)
static drop, VDD and VSS        0.93%, 0.64% (estimate)
die                             27,739 um2 (goal at most 27,740)
instruction cycles              10.667 on two ports, 16 on one
result latency                  10 cycles
mutants caught                  30 of 30, 20 of 20
committed views                 14 of 14 equal to the ones built
==============================  ==================================

The run took 49 minutes with four DRC draws of other seeds beside it. The
deck's draw of this run is that of run 24, since a draw depends on the
seed alone (run 25).
