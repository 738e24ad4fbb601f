.. ============================================================================
.. 29_eco_signoff.rst : first complete sign-off of the release 1.1 ECO
.. ============================================================================

=================================================
Run 29: first complete sign-off of the ECO
=================================================

1. Run
======

The ECO's layout of run 28 (try 6), with its views in ``views/`` and the
patched RTL and testbench, ran the complete sign-off of its own
configuration:

.. code-block:: text

   signoff run signoff/sfu_eco.toml

2. Result
=========

Every check passed but the record, which had no row of ``sfu_eco`` yet.

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 13 s
   PASS  bench        16 of 16 items passed, 289 s
   PASS  slack        63 of 63 items passed, 329 s
   PASS  frozen       6 of 6 items passed, 368 s
   PASS  lvs          7 of 7 items passed, 565 s
   PASS  equiv        6 of 6 items passed, 696 s
           note: compared only with scan_en = 0
   PASS  gatesim      24 of 24 items passed, 959 s
   PASS  routing      6 of 6 items passed, 981 s
   PASS  drc          3 of 3 items passed, 1118 s
   PASS  mutants      2 of 2 items passed, 1123 s
   PASS  rtl          7 of 7 items passed, 1371 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for sfu_eco: run once with --record, and commit it
   SIGNOFF FAIL sfu_eco (not signed off): 30 passed; failed: record

The figures are compared with release 1.0's (run 24) below.

==============================  ==================  ==================
Figure                          Release 1.0         Release 1.1
==============================  ==================  ==================
setup, worst (tdo at FF)        +25.2 ps            +25.2 ps
setup, func at SS               +30.4 ps            +30.4 ps
hold, worst (tdi at FF)         +9.2 ps             +9.2 ps
hold, func at SS                +26.2 ps            +26.2 ps
workload power at TT            48.45 mW            48.45 mW (estimate)
static drop, worst rail         0.93%               0.93% (estimate)
clock latency, port skew        272.8 ps, 12.5 ps   272.8 ps, 12.5 ps
placed cells                    50,031              50,061
cell area                       7,198.8 um2         7,200.9 um2
wire length                     286,107 um          286,193 um
router violations, DRC          0, 0                0, 0
mutants caught                  30 of 30, 20 of 20  30 of 30, 20 of 20
cells added, moved              -                   30, 0
cells removed, resized          -                   0, 0
nets rerouted                   -                   59
==============================  ==================  ==================

The slack, power and drop are the same to the reported digit, since the
new cells lie off every path that limits them. The gates' own slack is in
run 28. The frozen check found release 1.0's ports, pins, pin order,
outline, clock tree and placement unchanged. The 59 rerouted nets are the
30 new nets, the 23 nets of release 1.0 whose pins the ECO changed, and 6
that the router moved to make way (net1239, net2036, net2348, net3611,
net3695 and net4929), by a comparison of the two final DEFs. The tables'
clock gates, read flags and chip enables keep at least +90.3 ps of setup
at SS.

3. Not covered
==============

Equivalence holds ``scan_en`` at 0, so it proves functional mode only; the
shift behaviour rests on the own table-access check. The DRC deck ran on
a sample of the die's windows, as for release 1.0.
