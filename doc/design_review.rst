.. ============================================================================
.. design_review.rst : findings against the plan and where each is tested
.. ============================================================================

==========================================
Transcendental slot: design review record
==========================================

1. Findings
===========

The plan was reviewed against the requirements before design work, and a
second reading of the plan added cases S1 to S4. The plan's revision for
six lanes was reviewed against the requirements in the same way, which
added R19 to R21 and the risk C1, raised without a failing case. Each row
gives the failing case as it stood in the plan, its severity, the fix that
the specification now carries, and the test or run that covers it. A row
is open until that test or run exists and passes. Bench runs are named by
their plusargs in the testbench (sfu_tb). Rows closed on the four-lane
design cite its runs, and the six-lane bench and layout repeat their
tests. The accuracy proof is ``make accuracy`` over every FP32 operand of
each function.

The release 1.1 ECO, which keeps the tables idle in scan shift and raises
the IDCODE version to 2, was reviewed once, by reading, against the
requirements, the implementation specification (section 12) and the RTL,
constraints and layout of release 1.0. The reading found room beside every
table's enable pin for the new gate, and noted that the equivalence check
with ``scan_en`` held at 0 proves functional mode only. It added R22 and
R23.

Release 2.0, which lays release 1.1's logic out again at 1.0 GHz, was
reviewed once, by reading, against the requirements, the implementation
specification (section 13) and release 2.0's locked limits. The locked
periods, uncertainties and port budgets were checked mode by mode and
held. So did the drop bar (2.4% is 3% over 1.25), the input windows
(about 493 ps for rd_data and 393 ps for the sequencer's inputs), the
pair group's 10-cycle latency, the scan-out and TDO paths on their early
clock tap, hold at FF, the 100 MHz shift and the scan_en delay report.
The expected slack shifts held as well, from +30.4 ps to about -36 ps on
the worst functional path, from +90.3 ps to about +24 ps at the tables'
read flag and from +121.7 ps to about +55 ps at their chip enable, the
last an estimate on the tables' typical view. The reading added R24 to
R28 and the risk C2, raised without a failing case.

Release 3.0, which lays release 1.1's logic out again at 937.5 MHz in a
1.5:1 outline 20% smaller than release 1.0's, with every port on its
release 1.0 edge and in its order along it, was reviewed once, by
reading, against the requirements, the implementation specification
(section 14), release 3.0's locked limits and the released design's
scripts and run records. The die area, the room beside the tables and
the density in it, the depth of the south strip, the channel widths,
the width of each pin group, the bump count and the distances to the
bumps were recomputed and held. The low end of the drop estimate was
also questioned without a failing case. Each VDD feed point carries
about 1.6 times release 1.0's current, which takes the drop from 0.93%
to about 1.5% before the two-row array is counted, so the specification
now gives about 1.5% or more, under the 2.4% limit (section 14.6). The
reading added R29 to R34.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R1
     - RSQ with 64 uniform segments per exponent parity reads up to 1.24
       ulp after rounding (x = 0x3F83FFF5), and 33,052 inputs reach 1 ulp
       or more.
     - serious
     - Non-uniform word map, denser at the low end of each binade, with a
       function free to use either table.
     - exhaustive accuracy proof of the reference model; bench run
       test=functions with 0x3F83FFF5 and 0x3F82603D
     - closed
   * - R2
     - LOG2 near 1 (x = 1.02) is about 4 ulp off from the main table, and
       one quadratic for g(d) holds 2 ulp only to d of about 0.011.
     - serious
     - g(d) = log2(1 + d) / d from its own table words selected by the
       top bits of d, with d exact, and band edges set by the model
       against the quantized main table.
     - exhaustive accuracy proof; bench run test=functions with
       0x3F828F5C, 0x3F847AE1 and inputs in [0.98, 1.07]
     - closed
   * - R3
     - Latency counted from rd_data left no spare cycle: a beat granted
       in cycle T reached write-back at T + 10.
     - serious
     - Latency counts from the grant. The lane result registers are the
       write-back registers and the three terms share one carry-save
       tree, so write-back is at T + 9.
     - bench assertion on every beat; FIGURE result_latency in every run
       that moves data
     - closed
   * - R4
     - The stage budget left out the launching flip-flop's clock to
       output, so the old near-one stage needed about 1,100 ps.
     - minor
     - 875 ps and about 28 LVT levels a stage; the near-one product is
       formed in carry-save and normalized with the main result.
     - sign-off slack, run 09: setup +15.5 ps worst over every mode at
       SS and FF
     - closed
   * - R5
     - The scan-out lockup latches and TDO launch on the falling edge and
       miss their half-period output budgets by 150 to 170 ps.
     - serious
     - Both are clocked from an early tap about 200 ps ahead of the mean
       register arrival, listed as timing offsets with that reason.
     - sign-off slack, run 09: scan_out and tdo met in every mode,
       scan_out[12] the tightest at +15.5 ps (shift, FF)
     - closed
   * - R6
     - A shader reset after a failing MBIST run cleared done and a fail
       flag while the TCK side still read done, so a bad macro read as
       passing. Resets and starts during a run were undefined.
     - serious
     - Status is cleared only when a run starts. A shader reset ends a
       run as aborted. Start and answer are toggles, so no reset can
       start a run. A start waits for the slot to drain.
     - bench run test=mbist_reset
     - closed
   * - R7
     - At about 44,000 cells the count rule picks five lanes, which fit
       neither one macro row nor one 128-bit write-back port.
     - serious
     - LANES stays the sizing parameter. Above 4, the count is recorded
       and a revised plan is reviewed before any RTL. The count chose six
       lanes, and the plan revised for six lanes was reviewed (R19 to R21,
       C1).
     - first synthesis count and the lane decision, implementation
       specification section 9.2
     - closed
   * - R8
     - A mode write right behind a LOG2 instruction was applied at once,
       so its later quads used a mix of settings.
     - minor
     - Every configuration packet waits until the slot has drained.
     - bench run test=config
     - closed
   * - R9
     - Reset asserted through two plain flip-flops left op_ready high for
       up to three edges with rst_n low.
     - minor
     - Asynchronous-assert, synchronous-release synchronizer whose output
       drops op_ready, rd_grant and wb_valid at once.
     - bench run test=reset and its assertions
     - closed
   * - R10
     - A held bundle that kept reporting every port busy starved the
       slot for ever.
     - serious
     - A usage_mask bit is set only for a port that is really read in the
       next cycle.
     - bench run test=stall
     - closed
   * - R11
     - Back-to-back instructions of different functions overlap in the
       lanes, with no per-beat control planned.
     - minor
     - Each beat carries its own valid, function, destination and quad.
     - bench run test=pairs
     - closed
   * - R12
     - Subnormal operands and results were undefined, and a flushed
       result can be millions of ulps off.
     - minor
     - IEEE 754 subnormal handling, with a mode bit for flush to zero.
     - bench run test=functions; exhaustive accuracy proof
     - closed
   * - R13
     - Low half for table A, broadcast low half for table B, then high
       half for table A left the word undefined.
     - minor
     - A high half completes the lane's most recent low half.
     - bench run test=config
     - closed
   * - R14
     - rd_grant came through logic from a usage register placed far from
       the south-edge pins.
     - minor
     - Usage register, free-port select and grant drivers at the
       south-west corner, usage_mask pins at the south end of the west
       edge.
     - sign-off slack and port budgets, run 09; floorplan check of pin
       sides
     - closed
   * - R15
     - A macro clock pin on a flip-flop leaf net took its slew to 110 to
       160 ps against the 60 ps limit.
     - minor
     - Each macro clock pin has its own driver at the north end of its
       channel.
     - sign-off clocks and electrical, run 09; own clock check, skew
       17.9 ps at SS
     - closed
   * - R16
     - Separate offset VDD and VSS grids are not a 50 um bump pitch, and
       macro power was counted twice.
     - minor
     - Alternating 50 um bump array, and the unread table's clock
       gated. Measured Liberty power of a table in the workload is
       about 1.1 mW, below the specified 1.5 mW, so sign-off adds the
       full 1.5 mW to each table on top of it.
     - sign-off power and ir, run 10: 32.77 mW, drop 1.47% on VDD and
       0.84% on VSS (estimates, typical-only table views)
     - closed
   * - R17
     - Port registers near the root could sit 60 ps ahead of the south
       band, against a 53 ps window.
     - minor
     - All port registers in one skew group with a 25 ps target.
     - sign-off clocks, run 09: port registers within 10.8 ps
     - closed
   * - R18
     - Each word stores its own C0, so pairing saves no bits and costs
       about a fifth more error.
     - minor
     - Kept, as the requirements ask; the word map absorbs the cost.
     - exhaustive accuracy proof
     - closed
   * - S1
     - The drain condition ignored quads not yet granted, so a
       configuration packet could apply while quads 8 to 15 of an
       instruction waited for a port.
     - serious
     - Drained means no earlier accepted instruction is queued, has an
       ungranted quad or has a beat in flight. The same condition gates
       the MBIST run.
     - bench run test=config (ports busy for 12 cycles after quad 7)
     - closed
   * - S2
     - A level start left at 1 after a run was seen as a new start after
       either reset, and MBIST destroyed the loaded tables.
     - serious
     - Toggle request and toggle answer; the clk side answers a request
       during or after its reset without starting a run, and a TAP reset
       while idle only clears the status.
     - bench run test=mbist_reset
     - closed in release 3.1.1 (R44, R48); releases 1.0 to 3.1 still
       start a run after a TAP reset with no ``clk`` edge inside it
   * - S3
     - A start under back-to-back traffic never ran, and the previous
       run's pass read as the new result.
     - serious
     - A start drops op_ready at once and clears the status, and the run
       begins when the accepted packets have finished.
     - bench run test=mbist with its coupling fault (start during traffic)
     - closed
   * - S4
     - op_ready depended on the packet kind in op_data, leaving under 25
       ps between the input and output budgets.
     - minor
     - op_ready comes from registered queue space only; configuration
       packets enter the same queue and are applied after the drain.
     - bench check that op_ready never follows op_valid within a cycle;
       sign-off slack of op_ready, run 09
     - closed
   * - R19
     - With the tree balanced only below pre-placed trunk drivers, a
       table's one-pin branch is 50 to 75 ps shallower than a lane
       column's, and lane 0's tap 30 to 50 ps nearer the pin than lane
       3's. Skew reaches 80 to 125 ps, the port registers spread 30 to 50
       ps against 25 ps, and an early table clock takes 50 to 75 ps from
       cycle 3, where the pair group has no spare cycle.
     - serious
     - Trunk fed at its midpoint, and the whole clock balanced as one
       tree below the pre-placed drivers, with shallow branches padded.
       Targets 320 ps insertion at SS, 60 ps skew, 25 ps among the port
       registers, no table clock ahead of its address launch.
     - clock-tree trial on the first six-lane placement (run 14); own
       clock check at SS, TT and FF, run 24: insertion 309.1 ps, skew
       24.9, 20.8 and 23.9 ps, port registers within 20.5 ps, every table
       clock at or after its address registers at SS (+1.5 ps), one
       threshold voltage in every branch; sign-off clocks and slack, run 24
     - closed
   * - R20
     - Twelve fail flags checked by one faulty table in each of two runs
       pass with the flags of table A of lanes 2 and 3 swapped, and a
       failure in lane 3 then reads as lane 2. The column order 0, 1, 4,
       5, 2, 3 makes such a slip likelier.
     - minor
     - Four fault runs, run b with a faulty model in every table whose
       index has bit b set, so that each flag has its own pattern.
     - bench runs test=mbist_fault in their four patterns; own MBIST and
       TAP check on the final netlists of runs 15 and 18, each run
       reading exactly the flags of its faulty tables
     - closed
   * - R21
     - The plan said that no lane idles while quads wait, which is false
       with one free port (usage_mask 1110), where lanes 4 and 5 idle for
       the whole instruction. The throughput figures are unaffected.
     - minor
     - Wording corrected. No lane idles with two or more free ports, and
       with one free port the port sets the rate of 16 cycles.
     - bench run test=pairs with one free port every cycle, FIGURE
       instruction_cycles_one_port 16.0
     - closed
   * - C1
     - No failing case. The strip below the 86 um macro band is about
       9,400 um2 for about 6,000 um2 of cells, 64% local density if the
       lanes stayed below the band, against 41% at four lanes, whose
       layout already left global-route overflow on up to 36 gcell
       edges.
     - risk
     - The channels take the table interfaces and the lane's first
       stages, and the first six-lane placement is judged on congestion
       before anything is routed.
     - global-route overflow of the first six-lane placement, one gcell
       edge after repair at a channel's east side, none in the strip
       below the band; detailed routing with no violation (runs 13 and
       15)
     - closed
   * - R22
     - A bench run that raises scan_en in mid-traffic, to show the new
       gate, would be a thirteenth run and fail the design check, which
       allows 12. In the gate-level simulation it would also shift the
       5,557 scan flops of the chains, so beats that the bench never sent
       would reach write-back.
     - serious
     - No new bench run. The existing runs read IDCODE 0x25F75001 from
       the patched testbench, the shift behaviour is checked on the
       final netlist by the own table-access check, and a surviving
       mutant of the gate gets a test inside an existing run.
     - sign-off design and bench checks on the patched RTL
       (configuration sfu_eco, runs 29 and 30: 12 runs, IDCODE
       0x25F75001, mutants 30 of 30 and 20 of 20); own table-access check
       (run 30)
     - closed
   * - R23
     - Launch and capture still enable the tables. A load with the
       intake's next valid bit set and a broadcast table write in its
       next word makes the head valid at the launch edge and writes all
       six A tables at the capture edge. The MBIST busy register set
       with the slot idle starts MBIST at launch and writes word 0 of
       all twelve tables at capture. A last unload that leaves the MBIST
       controller active writes every table on the first edge after
       scan_en falls, even with rst_n low.
     - serious
     - Every scan load, the last one included, holds the intake's head
       and next valid bits and the MBIST busy and active registers at
       zero, and op_valid stays low through launch and capture
       (interface, section 9.2).
     - own table-access check on the ECO's final netlist, with release
       1.0's final netlist as its bad case (run 30: no access in 64
       loads and a last one; release 1.0 enabled the tables 138,808
       times in shift)
     - closed
   * - R24
     - The output window, T - 480 - 32, is 554.7 ps at 937.5 MHz and
       488 ps at 1.0 GHz. The grant path had about 450 ps and now has
       about 385 ps. rd_reg and rd_quad (56 pins) hang on the same one-hot
       grant through a fan-out of 14 and a two-way select, about two more
       gate levels, so their path is about 510 ps against 385. Placement
       gains nothing, and the grant may not take a second cycle.
     - serious
     - rd_grant, rd_reg and rd_quad are named as outputs with logic behind
       the usage register. If the first timing at 1.0 GHz shows them
       short, the free-port decode moves ahead of the usage register, into
       the 393 ps input window, and cycle 0 keeps only the gating and the
       field select.
     - release 1.1's layout timed at 1.0 GHz by output group (run 34: all
       three met at SS, rd_grant +107.5 ps, rd_reg and rd_quad +76.5 ps,
       so the decode stays where it is); sign-off slack of sfu_1ghz in
       func and capture at SS (run 38: +16.6 ps over all endpoints); the
       locked bench's grant and latency checks on the patched RTL (run 38:
       10.667 and 16 cycles, latency 10)
     - closed
   * - R25
     - Release 2.0 is placed and stitched again, so its chains differ from
       release 1.1's. With the IDCODE left at 0x25F75001, a tester that
       picks its patterns by IDCODE loads release 1.1's chain map. The four
       registers that every load must hold at zero then sit elsewhere, and
       a table can be written at launch or capture. With the version moved
       to 3 and the testbench locked, every bench run reads the wrong
       IDCODE and fails.
     - serious
     - IDCODE 0x35F75001, as a patch of its own on release 1.1's RTL. The
       locked testbench takes a patch of release 2.0 that changes the
       expected IDCODE and nothing else, and any other RTL change must pass
       it.
     - bench on release 2.0's patched RTL (run 38, 12 runs); testbench
       diff against release 1.1's (make speed-tb-diff: one line, the
       IDCODE); own MBIST and TAP check on the final netlist reading
       35f75001, with release 1.1's netlist failing it; own table-access
       check on release 2.0's chains (run 38: no access in 22,624 shift
       edges)
     - closed
   * - R26
     - The size check allows 1.5 times the limits' cell count, so the
       locked 102,000 lets 153,000 synthesized cells pass, three times the
       planned count.
     - minor
     - No change to the bar, which is a ceiling on synthesis set at twice
       the planned count, as for release 1.0, because synthesis settings
       alone move the count by half. The placed count is reported against
       the 51,000 estimate.
     - targets table of the project overview; release 2.0's run records
       (run 38: 45,184 synthesized cells, 50,992 placed without taps)
     - closed
   * - R27
     - The plan counted about 6,700 cells of SLVT headroom. With the share
       held under 20% in the layout only about 4,250 are free, and the
       rebuilt clock tree takes its 1,151 SLVT cells again.
     - minor
     - 4,250 cells are counted, and the failing cones' cells from the
       first timing are set against them before SLVT becomes the main
       means (implementation specification, sections 13.3 to 13.5).
     - first timing at 1.0 GHz (run 34: 6,088 cells on failing cones,
       4,546 of them not SLVT); own SLVT share check on release 2.0's final
       netlist (run 38: 17.77%, under the 20% target)
     - closed
   * - R28
     - One set of scripts that takes the period and the build folder as
       variables edits release 1.0's scripts. A release 2.0 setting that is
       not fully guarded moves release 1.0's final DEF, the ECO's start
       database and both checksums.
     - minor
     - Release 1.0's flow scripts and constraints stay exactly as they
       are. Release 2.0 has constraints, a floorplan stage that reads
       release 1.0's floorplan, a global routing stage and repair-round
       edits of its own, and runs release 1.0's other stage scripts
       unchanged with its settings given through the stage hook.
     - clean-checkout rebuild of releases 1.0 and 1.1 with their final DEF
       checksums (run 40); revision history of release 1.0's scripts in
       flow/ and constraints/ since release 1.0 (no change)
     - closed
   * - C2
     - No failing case. The limits hold no bar on insertion delay or skew,
       although the sign-off reports a clock latency and skew figure. That
       figure does not measure the specification's insertion and skew,
       which count every register and macro clock pin at SS and FF.
     - risk
     - The project's clock check stays the measure of insertion and skew
       on release 2.0's final netlist (implementation specification,
       section 13.6).
     - own clock check on release 2.0's final layout at SS, TT and FF
       (run 38: insertion 313.8 ps at SS, skew 39.1, 22.6 and 18.4 ps)
     - closed
   * - R29
     - The floorplan rounds the core to whole row pairs and macro steps.
       At 68% of release 1.0's 6,161 um2 of cells that gives 221 row pairs
       by 416 steps, a die of 22,097 um2, but from 6,205 um2 (0.7% more)
       it rounds to 222 row pairs, 181.872 x 122.040 um or 22,196 um2,
       over the 22,190 um2 goal. Release 1.1's netlist already counts
       1.2% more cells.
     - serious
     - The core is fixed at 416 macro steps by 221 row pairs (179.712 x
       119.340 um, a die of 22,097 um2) whatever the netlist, and the
       starting utilization is reported, not targeted (implementation
       specification, section 14.3).
     - die_area_um2 goal of sfu_compact (run 43: 22,097 um2); floorplan
       check on release 3.0's placed and routed design (runs 41 and 43:
       416 steps by 221 row pairs, starting utilization 68.01%)
     - closed
   * - R30
     - The sign-off's feed points stood in the settings that every release
       includes and none can override. Nine VDD and seven VSS points of
       release 1.0's array lie off release 3.0's core (y = 126.08 um
       against a core top near 120.4 um, x = 184.08 and 181.58 um against
       an east edge near 180.8 um), so the drop check either fails or
       feeds the table A row from a bump row that does not exist, which
       hides the real weakness of the two-row array. Rewriting the shared
       settings moves the earlier releases' sources.
     - serious
     - Release 1.0's feed points move into a file that releases 1.0, 1.1
       and 2.0 include, and release 3.0 takes its own from its final
       layout. The two bump rows are centred on the core, and the
       integration notes state the offset for the top level
       (implementation specification, section 14.6).
     - drop check of sfu_compact with its own feed points (run 43: 1.17%
       on VDD, worst on the north edge of the table A row); drop of sfu,
       sfu_eco and sfu_1ghz equal to run 40's (run 44: 0.93%, 0.93% and
       0.97%, the same to the microvolt)
     - closed
   * - R31
     - Every six-lane layout on record ended global routing after repair
       with one overflowed gcell edge (usage 12 against 11, near the top
       of a table B) and then routed with no violation. A rule of no
       overflow would reject release 1.0's own floorplan at 42% density,
       and at 63% it would count routable floorplans as misses and grow
       the die after three.
     - serious
     - A floorplan is accepted when its overflow after repair stays at
       release 1.0's level, a few isolated gcell edges, and detailed
       routing ends with no violation (implementation specification,
       section 14.8).
     - run records of release 3.0's floorplan trials, with their overflow
       and detailed-route violations (run 41: 4 isolated gcell edges after
       repair, no violation, the first floorplan kept)
     - closed
   * - R32
     - At columns of 64 macro steps the west band is 13.48 um. Its south
       stretch beyond the pin placer's 2 um corner keep-out holds 88 pin
       places at 0.144 um for the 90 grant and write-back pins, and
       release 1.0's settings stop the floorplan under a 20 um band.
     - minor
     - Columns of 63 steps (27.216 um, channels of 10.496 um), a west band
       of 16.072 um and a least band width of 14 um (implementation
       specification, section 14.4).
     - floorplan check and pin placement of release 3.0 (run 41: west band
       16.072 um, 90 pins at 0.144 um from x = 4.332 to 17.148 um)
     - closed
   * - R33
     - With only the ports kept in the frozen table, SIGNOFF PASS says
       nothing about the edge and order that the engine's wiring relies
       on, and an own check of the order would repeat one that the
       sign-off makes.
     - minor
     - The frozen table of sfu_compact keeps ports and pin_order (the edge
       and the order along it) against release 1.0's final DEF, and the
       own floorplan check keeps the pin sides, outline, keep-outs and
       chains (implementation specification, section 14.9).
     - frozen check of sfu_compact (runs 42 and 43: 2 of 2, ports and pin
       order equal to release 1.0's)
     - closed
   * - R34
     - The repair steps' utilization counts the tables. Release 1.1's
       cells read (7,201 + 8,427) / 21,447 = 72.9% of the new core, so
       release 1.0's limit of 75% leaves about 450 um2 for repair, while a
       limit taken from the density beside the tables (about 63%) would
       stop every repair step at once.
     - minor
     - The repair limit counts the tables and stands at 82%, above the
       73% of release 1.1's cells, and the floorplan check's placed bound
       follows it (implementation specification, section 14.7).
     - run records of release 3.0's repair steps; floorplan check (runs 41
       and 43: 73.5% after repair at global route, 72.89% routed, under
       82%)
     - closed

2. Review of release 3.1
========================

Release 3.1, which lays release 3.0 out again with spare cells and a
version field that metal alone can change, and the metal-only rehearsal
on it were reviewed once, by reading, against the requirements, the
implementation specification (section 15), the locked limits, release
3.0's scripts and run records and the sign-off's notes on ECOs. Shift,
capture, MBIST, traffic and reset on release 3.1 held, as did the IDCODEs
0x55F75001 and 0x65F75001, which differ in bits 28 and 29 only. So did
the placed cells and tables over the core (about 74%, under the 82%
repair limit), the insertion delay (300.6 ps on release 3.0 and about 100
more sinks, under 350 ps), the drop (1.17% on release 3.0 and about 1%
more power, under 2.4%) and the kinds that the frozen tables keep. The
reading added R35 to R43. Each row is open until its test or run exists
and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R35
     - Spare flip-flops left off the chains. A later fix wires one in the
       west band with its scan enable and scan input on the tie (for
       example, to hold op_ready low for a cycle after a configuration
       packet). Through the 348 shift cycles it takes whatever its data
       logic makes of the shifting chains, so its value at launch is not
       controlled. Where it feeds the intake's valid bits, which every
       load must hold at zero (R23), a capture edge can start a table
       write, and the new logic is never tested. Stitching it in later by
       metal means wiring its scan enable from the scan_en tree and
       breaking a chain.
     - serious
     - The spare flip-flops are stitched into the 16 chains when the
       chains are built, in placement order with lockup latches by the
       same rules and with their data input on the tie, so a fix moves
       only the data input and the output. The chains hold about 353 to
       355 registers each, within 2% (implementation specification,
       section 15.5).
     - own scan shift and capture checks on release 3.1's final netlist;
       spare check (make spares-check), flip-flops on the chains
     - closed (runs 48 and 52: 110 spare flops on the chains of 354 and
       355 registers, scan and capture pass)
   * - R36
     - A rehearsal that edits only the two tie nets of the version bits
       in the west band exercises no timing. Cutting a spare's input off
       its group's tie, routing in channel 2 (243 gcells at 90% or more
       in run 41), timing a spare gate at SS and FF with no repair,
       equivalence with a spare flip-flop in a register's place and the
       gate-level runs would all be tried for the first time with masks
       at stake.
     - serious
     - The rehearsal adds two changes that keep the function. A spare
       buffer in channel 2 takes over an existing buffer's loads, and a
       spare flip-flop clones a lane register on a path with at least
       40 ps of setup slack at SS. It has its own configuration,
       sfu_metal, and a testbench patch to 0x65F75001, so the whole
       sign-off runs on it (implementation specification, section 15.8).
     - sfu_metal sign-off; own MBIST and TAP check reading 0x65F75001 on
       the rehearsal's netlist, with release 3.1's netlist as its bad
       input
     - closed (runs 49 and 53: SIGNOFF PASS, 29 passed, no repair; 11
       nets changed, cells added, moved and removed 0; MBIST and TAP
       check reads 0x65F75001, release 3.1's netlist fails it)
   * - R37
     - When a few nets are routed again, the router also moves their
       neighbours and the clock trunks, and a frozen table of the base
       layers still passes. A change of two nets can then come back with
       the double-width trunk on M6 and M7 moved, with no repair allowed.
       The sign-off's DRC checks 50 of the 247 windows a draw, so the few
       windows that hold the change are checked about one time in five.
     - serious
     - Only the touched nets are routed, with every other net held. The
       frozen table of sfu_metal also holds every metal and via layer
       that the changes do not need, and further DRC draws run until
       every window with a changed shape has been checked
       (implementation specification, section 15.8).
     - frozen check of sfu_metal; DRC windows of the rehearsal (make
       metal-drc-windows)
     - closed (runs 49 and 53: frozen check passed, M6 and V5 and above
       unchanged; run 53: the sign-off's draw and seeds 11, 12, 51 and
       92 checked all 9 changed windows)
   * - R38
     - A fix that adds one gate to a stage 5 or stage 7 cone takes an LVT
       NAND2 up to 15 um away. That costs about 27 ps at SS, and about
       40 ps with the detour, against +23.8 and +31.5 ps there (run 41).
       The fix misses, and a metal-only change cannot resize a cell,
       change its threshold voltage or add a buffer.
     - serious
     - The logic gates of the channel and south-strip groups are SLVT,
       about 0.6 points of SLVT share. A fix with spares needs about
       40 ps of setup slack at SS, so the tightest lane cones take a
       base-layer change, and the rehearsal's clone sits on a path with
       that slack (implementation specification, sections 15.3, 15.7
       and 15.8).
     - sfu_metal sign-off, timing at SS and FF with no repair;
       integration notes, section 12; SLVT share check
     - closed (run 53: every changed path keeps +182.8 ps of setup or
       more at SS and +49.7 ps of hold or more at FF with no repair;
       run 52: SLVT share 11.86%)
   * - R39
     - A 15 um rule that counts groups of either clock lets the clk MBIST
       controller at the north end of the west band have only tck
       flip-flops near it while the check passes. The TAP's registers
       clear asynchronously on trst_n, which a plain scan flip-flop
       cannot stand in for.
     - minor
     - Groups of tck stand beside the TAP, with flip-flops that have the
       TAP registers' asynchronous set and reset held inactive, and the
       rule is counted on each register's own clock (implementation
       specification, sections 15.3 and 15.4).
     - spare check (make spares-check)
     - closed (run 52: tck groups beside the TAP, worst 13.16 um for tck
       and 13.00 um for clk)
   * - R40
     - The spares go in after global placement and before the clock
       tree, when no nearest clk leaf exists for a spare flip-flop to
       join. One hung on a clock gate's output would be clocked only
       while that gate is enabled.
     - minor
     - The spare flip-flops' clock pins join the clk port net before the
       tree is built, so the tree builder balances them on an ungated
       leaf, and they are fixed only after the tree (implementation
       specification, section 15.5).
     - spare check (make spares-check), flip-flops on the tree; own clock
       check
     - closed (run 52: 114 spare flops on their clock port through
       buffers only, skew 32.3 ps at SS)
   * - R41
     - Synthesis optimizes through instantiated cells of constant
       function, so without a keep mark the version bits fold as before
       and the unloaded tie cell of the other value is removed.
     - minor
     - The revision cells are marked so that neither synthesis nor the
       layout folds a bit or removes a cell (implementation
       specification, section 15.6).
     - spare check (make spares-check), with a netlist whose version
       bits synthesis folded as its bad input
     - closed (runs 48 and 52: release 3.0's folded netlist and a
       folding case fail the revision record)
   * - R42
     - The first spare figures were high. About 45 groups meet the 15 um
       rule and a group takes about 1.8 um2, while 60 to 80 groups would
       give 120 to 160 clock sinks, not the 140 to 160 given beside 150
       to 220 um2.
     - minor
     - About 45 to 60 groups, 80 to 110 um2, a density beside the tables
       of about 62.3% and about 100 more clock sinks (implementation
       specification, section 15.7).
     - release 3.1's first trial (run 46), with groups, cells and density
       by region
     - closed (run 46: 57 groups, 743 cells, 101.5 um2, density 62.95%
       beside the tables)
   * - R43
     - The requirements ask that every cell serve the function, and
       spares serve none of it. The version bits change on M1 or M2
       only, so a fix made wholly on higher layers must change those
       masks too.
     - minor
     - The spares are added in the layout and not in the RTL, serve the
       chip's repair and are counted apart in every figure. A fix with
       spares touches M1 and M2 anyway, since the cells' pins are on M1,
       and a fix wholly on higher layers pays for those two masks
       (implementation specification, sections 15 and 15.6).
     - implementation specification, section 15; spare counts in release
       3.1's first trial (run 46)
     - closed (run 52 and the README: design cells and spares counted
       apart)

3. Review of release 3.1.1
==========================

Releases 1.0 to 3.1 were found after their sign-off to carry the faults
R44 to R46 and to leave the paths of R47 untimed. Release 3.1.1 repairs
them (implementation specification, section 16). Its plan was reviewed
once, by reading and with simulations of the MBIST controller alone,
against the requirements, the plan and the interface document's
promises. The reading added R48 to R52. It found the rest to hold: the
run state and status at the second edge after ``rst_n`` falls, the
refusal of requests at the first three edges after the reset's release,
a table write in its apply cycle, TAP resets with no run waiting at
either parity of earlier requests, both resets together, the scan rules
with the new register, and the constraints with the MBIST-active
register free and no exception added. Each row is open until its test or
run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R44
     - A TAP reset with no rising edge of ``clk`` while ``trst_n`` is low,
       after a finished run (the only request since the last TAP reset).
       The clk side copies the request synchronizer into its answer
       toggle at T1 and T2, while the synchronizer still holds the old
       request, so request and answer differ at T3 and a March C- run
       overwrites every table. This is the case that S2 left open.
     - serious
     - The answer toggle takes 0 while the TAP reset is seen, the value
       that ``trst_n`` gives the request toggle.
     - bench run test=mbist_reset (TAP resets with ``clk`` stopped,
       between two edges, across one and two edges); make
       repair-bench-cases (release 3.1 fails)
     - closed (runs 55 and 56)
   * - R45
     - ``rst_n`` falls 30 ps before the edge that ends a high half's apply
       cycle. The apply term holds the reset, so the table's chip enable,
       write enable, address and clock gate change at once, inside the
       macro's 50 ps setup window, and a word can be written or garbled.
     - serious
     - The apply term no longer holds the reset itself: the packet is
       applied at the first edge.
     - bench run test=reset (pins watched from the fall of ``rst_n`` to
       the edge, the word written whole, no other word changed); make
       repair-bench-cases (release 3.1 fails); reset reach check (no
       table pin or gate behind the synchronizer, release 3.1's layout
       fails)
     - closed (run 55)
   * - R46
     - The same late reset reaches the MBIST status registers through
       ``abort``, ``refuse`` and ``mbist_clear``, each an AND with it, so
       ``done``, ``aborted`` and the answer toggle can resolve apart, for
       example an answer without ``done``.
     - serious
     - The controller takes the reset from a register at the first edge;
       its run state and status change together at the second.
     - reset reach check (no status register behind the synchronizer,
       release 3.1's layout reaches three); bench run test=mbist_reset
       (shader reset during a run, refused request)
     - closed (run 55)
   * - R47
     - Every sign-off mode holds the MBIST-active register constant, so
       its switching at a run's start and end, into all twelve macros and
       their clock gates, was never timed at sign-off.
     - serious
     - The register is left free in every mode file of release 3.1.1, and
       no exception takes its place.
     - sign-off of ``sfu_repair`` in every mode at SS and FF; make
       report-register-slack (944 endpoints timed, none under release
       3.1's mode file)
     - closed (runs 55 and 56)
   * - R48
     - A TAP reset with no ``clk`` edge inside it, during a run that ends
       at T2 (one request since the last TAP reset). At T2 the run's end
       copies the synchronizer's old request into the answer toggle, the
       TAP reset is no longer seen at T3, and a second run starts. Release
       3.1 does the same.
     - serious
     - The answer toggle takes 0 while the TAP reset is seen in every
       branch that sets it, also when a run ends or is ended.
     - bench run test=mbist_reset (run ending at T1, T2 and T3 of a TAP
       reset, with ``clk`` running and stopped); make repair-bench-cases
       (release 3.1 fails)
     - closed (run 56)
   * - R49
     - The repair first took the reset out of the apply term. The reset
       reaches the queue's valid bits and the holding registers at
       different times, so at the first edge a valid bit can miss it and
       a high half become the head while the holding register is cleared.
       In the next cycle that high half is applied and writes its word
       with a zero low half. Release 3.1's apply term blocked that cycle.
     - serious
     - The apply term holds a registered copy of the reset, which holds
       off any packet in the cycle after the first edge; by the second
       edge every register has the reset.
     - reset reach check (every table write enable behind the intake's
       registered reset); the skew itself is not simulated, since the
       netlist runs have no delays
     - closed (run 55)
   * - R50
     - The power-up rule asked only for one ``clk`` edge with ``trst_n``
       low. The status is cleared only when no run is waiting, and only
       the shader reset clears the run state, so with ``rst_n`` asserted
       after ``trst_n`` rises the status stays unknown, and a power-up
       ``busy`` of 1 runs a March until ``rst_n`` comes.
     - minor
     - Both resets low together over at least three ``clk`` edges at
       power-up (two for releases 1.0 to 3.1); interface document,
       section 8.2, and integration notes, section 3.3.
     - four-state check after reset on the final netlist (make check-own
       NL_RELEASE=3.1.1), whose bench holds both resets low together
     - closed (run 56)
   * - R51
     - The interface document said that a request made during a run that
       outlives a TAP reset starts no run of its own. A request that
       reaches the clk side at or after that run's last edge starts one.
     - minor
     - The document says that a request reaching the clk side before the
       run ends is answered with that run's status, and a later one starts
       a run (section 9.4).
     - document change; no test
     - closed
   * - R52
     - The planned tests do not reach the changed refusal window (a
       request taken at the third edge after the reset's release refused,
       at the fourth started) nor the March's idle cycle after a shader
       reset's first edge, which release 3.1 also passes.
     - minor
     - Tests of both, the second with an RTL patch that removes the mask
       as its bad input.
     - bench run test=mbist_reset; make repair-bench-cases (release 3.1
       fails the refusal check); make repair-bench-patch-cases (the
       RTL without the mask fails the March's check)
     - closed (run 56)

4. Review of release 2.0.1
==========================

Release 2.0.1 brings release 3.1.1's mend of R44 to R46 and its timing of
R47 to the two chips in release 1.0's outline, which took releases 1.1
and 2.0 (implementation specification, section 17). Its plan was
reviewed once, by reading, against the requirements, release 3.1.1's
plan and rows R44 to R52, and the sources of releases 1.1 and 2.0. The
reading added R53 to R56. It found the rest to hold: no release from 1.1
to 3.1 changes the intake or the MBIST controller, so the mend's two
hunks apply to release 2.0's sources unchanged and leave both files equal
to release 3.1.1's (compared byte for byte in run 57); release 2.0's RTL
is release 1.1's but for the IDCODE, so one layout carries both chips'
logic; and release 3.1.1's tests use no spare or revision cell, so its
testbench patch applies to release 2.0's testbench but for the IDCODE.
Each row is open until its test or run exists and passes.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 17 5

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - State
   * - R53
     - One layout at 1.0 GHz takes release 1.1's place at 937.5 MHz. A
       sign-off at 1.0 GHz alone would not hold it to release 1.1's
       limits and modes at 937.5 MHz, and views written at 1.0 GHz give
       a top at 937.5 MHz mode files of the other clock. The timing
       models written under the two clocks differ only in rounding
       (14 values of each functional model, by 0.01 ps).
     - minor
     - A second sign-off configuration, ``sfu_eco_repair``, with release
       1.1's limits and 937.5 MHz mode files that leave the MBIST-active
       register free, and a second set of views from the same layout
       under those mode files.
     - ``signoff run signoff/sfu_eco_repair.toml --release``; views in
       ``views/release_2.0.1_937mhz`` under ``[[rebuilt]]``
     - closed (runs 57 and 58)
   * - R54
     - The tests of R44 to R46 were shown to fail on release 3.1 only. On
       release 1.1 at 937.5 MHz and release 2.0 at 1.0 GHz the clock
       period moves the place of the late shader reset against the edge.
     - serious
     - Run each case of release 3.1.1 on release 1.1's RTL at 937.5 MHz,
       on release 2.0's at the 1.0 GHz bench period, and on the repair at
       both.
     - make speed-repair-bench-cases (releases 1.1 and 2.0 fail, the
       repair passes at both clocks); make speed-repair-bench-patch-cases
     - closed (run 57)
   * - R55
     - Release 2.0's own bad input for a clock branch of mixed threshold
       voltage (lane 2, about 19 ps at SS) leaves release 2.0.1's port
       registers within the plan's 25 ps, so the clock check passes it.
     - minor
     - The mixed branch is made on lane 1 and judged at FF, as for
       releases 3.0 to 3.1.1 (49.0 ps over the target).
     - make check-own-cases NL_RELEASE=2.0.1
     - closed (run 57)
   * - R56
     - The chips that took releases 1.1 and 2.0 have test programs for
       those releases' chains and IDCODEs. Release 2.0.1's chains are its
       own, with the two reset registers among them, and its IDCODE is
       new, so neither program applies.
     - minor
     - The integration notes give the new chains' counts, the places of
       the registers that every load must hold at zero, and the IDCODE;
       patterns are made again from ``sfu_scan_chains.txt``.
     - integration notes, section 14.3; own scan, capture and MBIST
       checks on the final netlist
     - closed (run 57)
