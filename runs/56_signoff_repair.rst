.. ============================================================================
.. 56_signoff_repair.rst : release 3.1.1 signed off, recorded and checked
.. ============================================================================

==================================================================
Run 56: release 3.1.1 signed off, recorded and checked
==================================================================

1. Run
======

The second repair's layout (run 55) is release 3.1.1. Its testbench patch
gained the checks of R48 and R52 from the review, its hand-off views were
built by ``make repair-release-views`` and committed in
``views/release_3.1.1``, and the pictures were made by ``make
repair-pictures``. On the sources and scripts of commit 007c901 it was
signed off with the record written, then with the release bars, and the
own checks followed:

.. code-block:: text

   signoff run signoff/sfu_repair.toml --record
   signoff run signoff/sfu_repair.toml --release --out build/signoff/sfu_repair_release
   make repair-bench-cases repair-bench-patch-cases
   make repair-own-checks
   make report-register-slack SLACK_RUN=build/signoff/sfu_repair
   make coverage-estimate NL_RELEASE=3.1.1

The recorded sign-off took 13 minutes.

2. Sign-off
===========

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 16 s
   PASS  bench        16 of 16 items passed, 156 s
   PASS  slack        63 of 63 items passed, 173 s
   PASS  frozen       4 of 4 items passed, 189 s
   PASS  equiv        6 of 6 items passed, 309 s
   PASS  gatesim      24 of 24 items passed, 501 s
   PASS  mutants      2 of 2 items passed, 522 s
   PASS  drc          3 of 3 items passed, 528 s
   PASS  clocks       23 of 23 items passed, 782 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sfu_repair: 30 passed; not applicable: antenna, levels, faults, record

The frozen check held the ports, pins, pin order and outline equal to
release 3.1's final DEF. The figures are listed below beside run 52's,
release 3.1.

===========================  ================  ================
Figure                       Run 56            Run 52
===========================  ================  ================
placed cells                 51,281 (757       51,006 (743
                             spares)           spares)
cell area                    7,347.7 um2       7,381.2 um2
utilization (cells, tables)  74.19%            74.34%
wire length                  292,570 um        293,271 um
setup, func, SS              +29.4 ps          +37.5 ps
setup, shift, SS             +60.0 ps (tdo)    +47.7 ps (tdo)
setup, every mode, FF        +25.5 ps (tdo)    +18.6 ps (tdo)
hold, every mode, SS         +24.8 ps          +24.0 ps
hold, every mode, FF         +9.1 ps           +9.4 ps
exceptions                   9                 10
workload power, TT           48.97 mW          49.01 mW
static drop, VDD and VSS     1.21%, 0.99%      1.21%, 0.99%
clock slew at TT             34.2 ps           34.9 ps
===========================  ================  ================

The worst setup of the func mode at SS runs from
``gen_lane[3].u_lane.multiplier4[1]`` to ``square5[18]``, lane 3's
squarer, and the thinnest at FF is ``tdo``. The worst hold in every mode
is a scan path, ``multiplier5[2]`` to ``multiplier5[13]`` of lane 4 at FF.
Power and drop are estimates, since the tables have a typical view only;
the worst VDD point lies again at the north edge of the table A row
(100.683, 119.61 um), 8.46 mV. The one exception fewer is release 3.1's
case analysis on the MBIST-active register.

3. The MBIST-active register
============================

``make report-register-slack`` on this run's layout and parasitics timed
944 endpoints from the register in the mbist mode, and under release
3.1's mode file none.

===========================  ======  ===================  ===================
Endpoints (mbist mode)       Count   Setup, SS / FF (ps)  Hold, SS / FF (ps)
===========================  ======  ===================  ===================
table pins                   888     +214.3 / +597.1      +140.7 / +41.6
table clock gates            12      +392.9 / +693.4      +271.0 / +133.8
registers                    31      +315.6 / +671.9      +170.2 / +76.0
scan input                   1       +832.7 / +935.0      +82.7 / +25.3
===========================  ======  ===================  ===================

4. Own checks and bench cases
=============================

Every own check passed on the final netlist and layout, and every bad
input that ran failed or stopped as it should (section 5 gives those
that did not run).

===============================  ==============================================
Check                            Result
===============================  ==============================================
floorplan, placed and routed     13 of 13 pass; start 68.04%, routed 73.55% of
                                 the core with 757 spares, density beside the
                                 tables 62.57% (61.69% without the spares)
spare check                      55 clk and 3 tck groups, 757 cells, worst
                                 distance 12.87 um, version 7, 110 spare flops
                                 on the chains
reset reach                      none of 269 endpoints a table pin, gate or
                                 status register; 12 of 12 write enables behind
                                 the intake's registered reset; release 3.1's
                                 layout fails
scan shift                       16 chains of 5,669 flops, 354 and 355, 0.28%
MBIST and TAP                    IDCODE 75f75001, four fault runs and the
                                 coupling fault; release 3.1's netlist fails
four-state after reset           control outputs known over 1,447 samples
SLVT share                       11.81%, 11.04% of the design's 50,524 cells,
                                 63.4% of the spares
clock                            insertion 311.3 ps, skew 28.3 / 26.5 / 27.7
                                 ps at SS / TT / FF, port group 12.2 ps, tables
                                 at least +2.3 ps after their address at SS
scan capture                     48 patterns, 272,112 bits, none differ
table access                     no table enabled at 23,079 shift edges, none
                                 written at launch, capture or after the load
scan_en delay at SS              377.9 ps worst of 5,769 pins
stuck-at estimate                85.58% with the chain test, 580 spare gates
                                 and 2,436 faults left out
===============================  ==============================================

``make repair-bench-cases`` ran the repair's testbench on release 3.1's
RTL and on the repair's:

.. code-block:: text

   repair_before_refusal.txt: release 3.1 fails as it should: BENCH FAIL [mbist_reset] cycle 1175 (1252550):
       request taken at the third edge after the release of rst_n started a run
   repair_before_reset.txt: release 3.1 fails as it should: BENCH FAIL [reset] cycle 4779 (5094414):
       table pins changed after rst_n fell
   repair_before_tap_reset.txt: release 3.1 fails as it should: BENCH FAIL [mbist_reset] cycle 16345 (17448311):
       TAP reset started an MBIST run: TAP reset with clk stopped, op_ready fell at edge T3
   repair_bench_march_mask.patch: fails as it should: BENCH FAIL [mbist_reset] cycle 74340 (79306993):
       table accessed in the cycle after a shader reset: 12 tables at the second rising edge of clk

The TAP resets at a run's end also failed on release 3.1 for T1 and T2,
when the bench's failure limit was raised. The mbist_reset run now
simulates 97,706 cycles, and the twelve runs took 3.4 s in the sign-off's
simulator.

CI's twelve steps (``.ci/run``) passed in a clean clone of commit 740070a
with an empty HOME and an empty build folder in 8 minutes: 12 passed, 0
failed.

5. Not checked
==============

The bad inputs of the table-access and scan_en checks read release 1.0's
final netlist and sign-off parasitics, which were not built in this
build folder, so they stopped as unable to run, and the later bad inputs
of ``make repair-own-checks`` after them were not reached; every check
itself passed, and the other bad inputs failed as they should. ``make
signoff`` from a clean checkout, which builds release 1.0 first, was not
run with release 3.1.1's chain.

The views were not timed at a stand-in top for release 3.1.1; the
integration notes' figures of section 12 for release 3.1 stand for the
method. The skew of the reset's arrival at the queue's registers is not
simulated (run 55).
