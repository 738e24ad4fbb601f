.. ============================================================================
.. 55_first_repair.rst : release 3.1.1's first layout and its review
.. ============================================================================

==================================================================
Run 55: release 3.1.1's first layout, its faults and its review
==================================================================

1. Run
======

Release 3.1.1 mends two faults of the reset logic that releases 1.0 to
3.1 share, and times the MBIST-active register's paths at sign-off
(implementation specification, section 16). The first repair (commit
90defd6) took the reset out of the intake's apply term, gave the MBIST
controller a registered copy of the reset and set its answer toggle to 0
when the TAP reset clears the status. It was laid out by release 3.1's
flow in ``build/sfu_repair`` and timed by the sign-off's timing groups:

.. code-block:: text

   make repair-gds
   signoff run signoff/sfu_repair.toml --only slack,clocks,electrical,sdc,constrained,exceptions,crossings,frozen \
       --out build/signoff/repair_timing

Synthesis, the thirteen layout stages and the GDS took 1 min 49 s at
eight threads. Global-route overflow after repair was 2 gcell edges, and
the router's checker found no violation.

2. Faults before the repair
===========================

The testbench's new checks (release 3.1.1's patch) were run on release
3.1's RTL, with its IDCODE, and on the repair's. Release 3.1 failed both
runs that hold them and passed the other ten.

.. code-block:: text

   BENCH FAIL [reset] cycle 4779 (5094414): table pins changed after rst_n fell: table A of lane 0
       from enable 1 write 1 address 5 to enable 0 write 0 address 165, 0 ps after the fall, before the rising edge
   BENCH FAIL [mbist_reset] cycle 4938 (5278846): TAP reset started an MBIST run: TAP reset with clk stopped,
       op_ready fell at edge T3 after trst_n rose, with nothing queued

The TAP reset between two edges failed the same way at cycle 15074, and
the resets across one and two edges passed on release 3.1, as expected.
On release 3.1's gate-level netlist the table pins changed 10 ps after
the fall of ``rst_n``. The repair passed all 12 runs in the simulator and
in the sign-off's bench check. ``make repair-bench-cases`` holds both
outcomes.

The reset reach check read the final layouts. Release 3.1's reset
synchronizer reaches 120 table pins (chip enables, write enables and
addresses), the 12 table clock gates and 3 MBIST status registers
(``done``, ``aborted`` and the answer toggle) without a register between,
and the repair's reaches none of them.

.. code-block:: text

   table_pins     FAIL  120 reached, such as gen_lane[0].u_lane.u_table_a.u_sram.u_macro/addr_in[0]
   table_gates    FAIL  12 reached, such as gen_lane[0].u_lane.u_table_a.u_macro_gate.u_icg/ENA
   mbist_status   FAIL  3 reached, such as u_mbist.aborted$_DFFE_PP_/D

3. The MBIST-active register at sign-off
========================================

With the register free in release 3.1.1's mode files, the timing groups
passed, with 9 exceptions where release 3.1 counts 10 (its case analysis
is gone). ``scripts/register_slack.tcl`` on this run's layout and
parasitics gave the slack of every path from the register in the mbist
mode. Under release 3.1's mode file the same report finds no timed path.

===========================  ==========  ===================  ===================
Endpoints (mbist mode)       Count       Setup, SS / FF (ps)  Hold, SS / FF (ps)
===========================  ==========  ===================  ===================
table pins                   888         +180.4 / +591.3      +136.5 / +38.1
table clock gates            12          +203.4 / +617.8      +324.4 / +159.8
registers                    31          +228.2 / +643.3      +204.7 / +97.5
scan input                   1           +898.3 / +970.7      +80.1 / +29.5
release 3.1's mode file      0           none timed           none timed
===========================  ==========  ===================  ===================

The worst setup is table A of lane 2's address bit 6, and the worst hold
at a table is table B of lane 0's write data at FF, above the macro's
50 ps hold window that the slack already includes.

4. Review and second repair
===========================

The plan of release 3.1.1 was then reviewed (review record, section 3),
which found two faults of the first repair itself:

- R48: a TAP reset with no ``clk`` edge inside it, during a run that ends
  at T2, still started a second run, since the run's end copied the
  synchronizer's old request into the answer toggle. The reviewer's
  simulation of the controller alone showed run 2 starting at T3.
  Release 3.1 does the same.
- R49: with the reset out of the apply term, a valid bit that misses the
  reset at the first edge while the holding register takes it would let
  a high half be applied in the next cycle over a zero low half. Release
  3.1's apply term blocked that cycle.

A full sign-off on this layout had passed 17 checks (gatesim, mutants,
DRC and drop among them) when it was stopped, since the layout was to be
replaced. The second repair (commit 0533823) takes 0 into the answer
toggle whenever the TAP reset is seen and holds the apply term with the
intake's own registered copy of the reset. It was laid out again in 1 min
30 s, with 2 overflowed gcell edges after repair and no router violation,
and timed by the slack, electrical and crossings groups: setup +25.5 ps
and hold +9.1 ps, worst of all modes and corners. That layout is run
56's. The reset reach check on it also holds all 12 table write enables
behind the intake's registered reset, which release 3.1's layout fails.

5. Not checked
==============

The skew of the reset's arrival at the queue's registers (R49) is not
simulated, since the netlist runs have no delays. The check that stands
for it is structural.
