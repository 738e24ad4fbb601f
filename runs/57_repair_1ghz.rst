.. ============================================================================
.. 57_repair_1ghz.rst : release 2.0.1 laid out, signed off and recorded
.. ============================================================================

======================================================================
Run 57: release 2.0.1 laid out, signed off at both clocks and recorded
======================================================================

1. Run
======

Releases 1.1 and 2.0 keep both faults of the reset logic that release
3.1.1 mends (implementation specification, section 16.1). Release 2.0.1
takes release 3.1.1's two hunks of ``sfu_intake`` and ``sfu_mbist``
unchanged onto release 2.0's sources, with IDCODE version 8, and release
3.1.1's testbench patch with that IDCODE. After the patches both files
equal release 3.1.1's byte for byte (``cmp`` of
``build/sfu_repair/src/rtl`` and ``build/sfu_1ghz_repair/src/rtl``), and
the testbench differs from release 3.1.1's in the IDCODE and the netlist
benches' 1.0 GHz clock alone.

The machine was new, so release 1.0 was built first (``make gds``, 2
minutes), whose floorplan, power grid stage and final DEF release 2.0.1's
layout and sign-off read. Release 2.0.1 then ran release 2.0's flow at
eight threads from the RTL to the GDS in 2 minutes 22 seconds, and was
signed off at 1.0 GHz and at 937.5 MHz with the record written, one run
after the other. The sources and scripts of the layout and sign-off are
those of commit 3efac6d; the views were committed there, after this run
had made them.

.. code-block:: text

   make gds
   make speed-repair-gds
   signoff run signoff/sfu_1ghz_repair.toml --record
   signoff run signoff/sfu_eco_repair.toml --record
   make speed-repair-bench-cases speed-repair-bench-patch-cases
   make speed-repair-handoff speed-repair-release-views
   make speed-repair-handoff-cases speed-repair-views-at-top
   make speed-repair-check-floorplan speed-repair-check-cases
   make speed-gds
   make speed-repair-check-reset-reach speed-repair-check-reset-reach-cases
   signoff run signoff/sfu.toml --only parasitics --out build/signoff/sfu
   make check-own check-own-cases NL_RELEASE=2.0.1
   make speed-repair-register-slack
   make coverage-estimate NL_RELEASE=2.0.1

Release 2.0's own layout (``make speed-gds``) was built as the bad input
of the reset reach check and of the MBIST and TAP check. Release 1.0's
sign-off parasitics were extracted alone for the scan_en report's bad
input, so every bad input of the own checks ran.

2. Layout
=========

The layout's own figures by stage are listed below (slow and fast corner
together, worst of both).

.. code-block:: text

   4_global_place   wns  -102.5 ps  tns    -102.5 ps  hold  -8.6 ps  cells 52248  util 56.7%  slvt 13.4%
   6_detail_place   wns  -115.1 ps  tns   -1860.3 ps  hold   1.4 ps  cells 53491  util 57.2%  slvt 15.0%
   7_cts            wns     0.4 ps  tns       0.0 ps  hold  10.0 ps  cells 56224  util 58.7%  slvt 14.4%
   8_global_route   wns    18.9 ps  tns       0.0 ps  hold  10.0 ps  cells 56910  util 59.1%  slvt 17.8%
   9_detail_route   wns     5.6 ps  tns       0.0 ps  hold -20.6 ps  cells 56910  util 59.1%  slvt 17.8%
   10_final         wns    11.8 ps  tns       0.0 ps  hold   9.1 ps
   11_eco           wns    11.3 ps  tns       0.0 ps  hold   9.1 ps

Global routing left 2 gcell edges of overflow after repair, and the
router 0 violations. The synthesized netlist holds 45,626 cells and 5,613
registers (release 2.0: 45,184).

3. Sign-off
===========

.. code-block:: text

   signoff run signoff/sfu_1ghz_repair.toml --record      (13 min 34 s)
   PASS  slack        63 of 63 items passed, 193 s
   PASS  frozen       4 of 4 items passed, 202 s
   PASS  gatesim      24 of 24 items passed, 600 s
   PASS  drc          3 of 3 items passed, 617 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sfu_1ghz_repair: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   signoff run signoff/sfu_eco_repair.toml --record       (12 min 58 s)
   SIGNOFF PASS sfu_eco_repair: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The views were listed under ``[[rebuilt]]`` after these runs; run 58
compares them. The figures by mode are listed below in ps, worst of
register and port paths.

=========  ==========  ==========  ==========  ==========  =========  =========
Mode       Setup, SS   Setup, SS   Setup, FF   Setup, FF   Hold, SS   Hold, FF
           1.0 GHz     937.5 MHz   1.0 GHz     937.5 MHz   both       both
=========  ==========  ==========  ==========  ==========  =========  =========
func       +28.5       +71.5       +32.0       +32.0       +22.9      +9.1
capture    +28.5       +71.5       +32.0       +32.0       +22.9      +9.1
mbist      +28.5       +71.5       +32.0       +32.0       +22.9      +9.1
shift      +71.5       +71.5       +32.0       +32.0       +22.9      +9.1
=========  ==========  ==========  ==========  ==========  =========  =========

At 937.5 MHz the register paths keep +95.2 ps at SS, and the worst setup
of every mode is ``tdo`` (+71.5 ps at SS, +32.0 ps at FF), whose budget
is half the ``tck`` period at both clocks. Power is 50.94 mW at 1.0 GHz
and 49.02 mW at 937.5 MHz on the workload, and the static drop 0.97% and
0.94% on VDD, 0.67% and 0.65% on VSS, estimates on the tables' typical
view with 1.5 mW added to each table. The frozen checks held the ports,
pins, pin order and outline equal to release 1.0's final DEF, and both
runs proved the final netlist equal to the synthesized one with
``scan_en`` at 0.

4. Bench cases
==============

``make speed-repair-bench-cases`` ran each case of release 3.1.1 on four
copies. Releases 1.1 (937.5 MHz) and 2.0 (0.995 ns) failed every case
with its message, and release 2.0.1 passed at both periods:

.. code-block:: text

   repair_before_refusal.txt: release_1.1 fails as it should: BENCH FAIL [mbist_reset] cycle 1175 (1252550): request taken at the third edge after the release of rst_n started a run:
   repair_before_refusal.txt: release_2.0 fails as it should: BENCH FAIL [mbist_reset] cycle 1255 (1249980): request taken at the third edge after the release of rst_n started a run:
   repair_before_reset.txt: release_1.1 fails as it should: BENCH FAIL [reset] cycle 4779 (5094414): table pins changed after rst_n fell: table A of lane 0 from enable 1 write 1 ad
   repair_before_reset.txt: release_2.0 fails as it should: BENCH FAIL [reset] cycle 4799 (4779804): table pins changed after rst_n fell: table A of lane 0 from enable 1 write 1 ad
   repair_before_tap_reset.txt: release_1.1 fails as it should: BENCH FAIL [mbist_reset] cycle 16345 (17448311): TAP reset started an MBIST run: TAP reset with clk stopped, op_ready fe
   repair_before_tap_reset.txt: release_2.0 fails as it should: BENCH FAIL [mbist_reset] cycle 16389 (16348319): TAP reset started an MBIST run: TAP reset with clk stopped, op_ready fe
   repair_bench_march_mask.patch: fails as it should: BENCH FAIL [mbist_reset] cycle 76237 (75992498): table accessed in the cycle after a shader reset: 12 tables at the seco

The first version of the target put the IDCODE with its quote into the
shell's word list and ran nothing; every copy then failed to start, and
the target reported each case as not passing. The IDCODE is now given
without the quote.

5. Own checks
=============

Every own check passed on the final netlist with the 1.0 GHz sign-off's
parasitics, and every bad input failed or stopped. Release 2.0's bad
input of a mixed clock branch (lane 2, RVT BUFx2 at its head) passed the
clock check on this layout: its 19 ps left the port registers' group
within the plan's 25 ps at SS. The lane 1 case at FF failed it (49.0 ps
over 25 ps) and is now release 2.0.1's case (review R55).

==============================  ===========================================
Check                           Result on release 2.0.1's final netlist
==============================  ===========================================
scan shift                      16 of 16 chains, 347 and 348 registers,
                                0.29%, 5,559 registers, 198 lockups
scan capture                    48 patterns at 1.0 GHz, 266,832 bits, none
                                differ
MBIST and TAP                   IDCODE 85f75001, BYPASS, clean run, four
                                fault runs and a coupling fault as
                                expected; release 2.0's netlist read
                                35f75001 and failed
reset X state                   no control output unknown after reset
SLVT share                      9,216 of 51,824 cells, 17.78%
clock, SS                       insertion 302.9 ps, skew 31.6 ps, tables
                                +3.5 ps after their address registers,
                                port registers' group 21.7 ps
clock, TT and FF                skew 18.2 and 16.8 ps, table clock slew
                                37.5 to 37.8 ps at TT
table access                    no table enabled at 22,624 shift edges,
                                none written at launch, capture or after
                                the last load; release 1.0 enabled
                                74,578 table edges in shift and failed
scan_en delay at SS             323.4 ps at worst over 5,659 pins, 12
                                table gates
reset reach                     no table pin, gate or MBIST status behind
                                the synchronizer, 12 of 12 write enables
                                behind the intake's registered reset;
                                release 2.0 reached 120 table pins
floorplan, placed               13 of 13 pass, die and 954 pins as release
                                1.0's power grid stage
==============================  ===========================================

``make speed-repair-register-slack`` timed 932 endpoints of the
MBIST-active register in the mbist mode (888 table pins, 31 registers, 12
clock gates and one scan input): worst setup +118.9 ps at SS at 1.0 GHz
and +185.6 ps at 937.5 MHz (a table's write data, an estimate), worst
hold +20.3 ps at FF (the scan input). Release 2.0's and release 1.1's
mode files time none of them.

The hand-off was made at both clocks; the abstract, GDS, netlist,
parasitics, chains, TAP table and shift models came out equal, and the
functional models differ in 14 values of each by 0.01 ps. At the
stand-in top the thinnest figures are ``tms`` and ``tdi`` hold at FF (+7.5
ps), ``scan_out`` setup at FF (+14.8 ps) and ``tdo`` setup at FF (+17.8
ps) at both clocks. ``make coverage-estimate NL_RELEASE=2.0.1`` gave
85.42% with the chain test (95% interval 84.30% to 86.48%) on 4,000
sampled faults.
