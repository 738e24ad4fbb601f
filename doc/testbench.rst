.. ============================================================================
.. testbench.rst : runs and checks of the slot's testbench
.. ============================================================================

=====================================
Transcendental slot: testbench
=====================================

1. Design
=========

The testbench ``sfu_tb`` (``tb/sfu_tb.sv`` with its ``.svh`` files) holds
the slot once, as ``dut``, and drives it through its ports alone. It
models the register file, the operation queue, the grant rule and the
configuration state of the interface document, and reads its table
images, packets and vectors from ``tests/cases/``. The tables are the
macro model ``tb/fakeram_256x64.v``, which the sign-off also uses for its
RTL, mutant and netlist runs. The bench runs in the sign-off's simulator
from the project root, once for each plusargs entry of ``design.json``,
and a run passes when its last line is ``BENCH PASS``.

Release 1.1 runs the same twelve runs on the patched sources, with the
IDCODE of version 2. Its runs also hold every table read to its word and
every write of a table load to its word, table and lane.

2. Runs
=======

The twelve runs are listed below. Together they took 6.4 seconds on the
patched RTL of release 1.1 in the sign-off's bench check (8.7 seconds for
release 1.0 at commit cd5a96c, before the checks of table addresses and
writes).

=========================  ===================================================
Run                        Content
=========================  ===================================================
``test=workload``          96 instructions of random functions with two or
                           more free ports, a quarter of them mixing vectors
                           and random operands; the throughput figure and the
                           power workload
``test=functions``         every vector of every function with flush clear
                           and set, in all six lanes; review operands, the
                           near-one band, subnormals and the reserved codes;
                           the all-zero and pseudo-random table images
``test=pairs``             26 instructions holding every ordered pair of
                           functions back to back, with all ports free, one
                           free port and random ports under flush
``test=config``            mode and table writes behind running and stalled
                           instructions and held half quads, repeated and
                           reserved packets, high halves with no low half
``test=stall``             the grant rule under random masks, gaps, busy
                           stretches, withdrawn packets and glitching inputs
``test=reset``             shader resets between and at edges in
                           mid-traffic, around a held packet and a held half
                           quad
``test=mbist``             IDCODE, BYPASS and MBIST on an idle slot, under
                           traffic and behind a held quad, with a coupling
                           fault in every table
``test=mbist_reset``       shader and TAP resets during and after a run, and
                           a request refused under reset
``test=mbist_fault`` (4)   one run for each bit of the table index, with a
                           read fault in every table whose index has that
                           bit set
=========================  ===================================================

3. Checks
=========

Every run applies the checks below from the first reset on. A check that
finds a fault prints ``BENCH FAIL`` with the cycle, and the run fails.

=========================  ===================================================
Check                      Rule
=========================  ===================================================
results                    bit-exact against the vectors of the loaded image,
                           and within the accuracy target of the interface
                           document, section 6.1, on the fitted tables
grant                      ``rd_grant``, ``rd_reg`` and ``rd_quad`` equal the
                           grant rule's, every cycle, from the sampled usage
                           mask, the queue model and the pair group's grant
                           of the cycle before
write-back                 every grant returns on its group's port 9 or 10
                           cycles later with its register and quad; at most
                           two grants a cycle, no pair-group grant in two
                           cycles running
``op_ready``               as the queue model gives it, from the third edge
                           after the release of ``rst_n``
IDCODE                     0x25F75001 (version 2) at every read, where release
                           1.0 reads 0x15F75001
reset and edges            ``op_ready``, ``rd_grant`` and ``wb_valid`` low
                           from the fall of ``rst_n``; registered outputs
                           change only at a rising edge of ``clk``
table reads                each beat reads exactly the tables its operands
                           call for, at the words of the word map, and no
                           table is read otherwise
table writes               every write is the next word that the accepted
                           table writes call for in its lane and table, and
                           no other write happens
table contents             after every load, each word of the twelve tables
                           as written at their pins equals the image
completion                 every accepted instruction writes back 16 beats
                           before a 200 us watchdog
=========================  ===================================================

Each table model enrolls its instance name in the package
``fakeram_256x64_log`` and logs its enable, write, address and write data
pins at every edge of its clock while the bench listens. The bench takes
the lane and table from the name with every character other than letters
and digits removed, so that the RTL and the flattened netlists give the
same text (``genlane3ulaneutableb``), and fails a run in which it does not
find each of the twelve tables exactly once.

Each operand of a beat must read, in its own lane, the one table that the
datapath document (section 3.1) gives for its function and region, at the
fourth rising edge after its grant, or the fifth for words 2 and 3 of a
pair-group beat. A zero, and a subnormal operand while flush is set, take
the exponent -127 and the fraction field as ``m``, so RSQ reads table B
for them when the fraction's top four bits are zero. A read of any other
table, lane or edge fails, idle cycles included, and so does a read that
is due and does not come. An edge at which all twelve tables are enabled
with one address and one write bit is an MBIST access, and no beat may be
due to read at it. A shader reset turns every read still due into one that
may be dropped. The first two edges of the power-up reset are not judged,
since the enables come from an unknown or random state.

A read that is due must come at the word that the word map (datapath
document, section 3.1) gives for the operand's argument, taken as the
reference model takes it. That is the fraction ``m`` for RCP, RSQ and LOG2,
normalized for a subnormal with flush clear, the band argument of section 5
for LOG2 near one, and the fixed-point arguments of sections 2.4 and 2.5
for EXP2 and SIN. The specification defines no argument for an operand
whose result needs no table word, so such an operand is held to its table
alone. These are NaN, the infinities, zeros and flushed subnormals,
negative RSQ and LOG2 operands, EXP2 operands of magnitude 256 or more,
and EXP2 of a negative integer. For the last, the lane reads word 191 of
table B where the reference model takes word 128, and neither word reaches
the result. In ``test=workload`` 5,725 of the 6,144 reads are held to
their word.

Each table write packet that the queue model accepts adds the word it
completes to every lane it addresses, in acceptance order. A write at a
table's pins must be the oldest word due in that lane and table, with the
same address and data. A write with no word due fails, and so does a write
while a beat of an instruction accepted ahead of the packet is in flight,
unless that beat leaves at the edge of the write. A read for an
instruction fails while a word accepted ahead of it is still due in that
table. Every word due must be written once the slot has drained, and at
most eight may be due in one table. A shader reset drops the words still
due. No word may be due at an edge of MBIST access, so that a write to all
twelve tables cannot pass for MBIST.

The bench keeps every word as last written at the tables' pins, MBIST
writes included. After each load of the fitted tables or of the zero or
random image, all 3,072 words must equal the image, and a word that was
never written fails.

4. Mutant cases
===============

Each patch in ``tests/cases/mutant_*.patch`` changes one file of the lane,
and applies with ``patch -p1`` in the project root. The table below lists
them with how each one is run.

==================================  ====================================================
Patch                               Run and outcome
==================================  ====================================================
``mutant_reduce_exp_overflow``      ``scripts/prove_mutant.sh PATCH`` proves it equal
``mutant_reduce_dropped_set``       ``scripts/prove_mutant.sh PATCH`` gives a
                                    counterexample
``mutant_reduce_dropped``,          ``scripts/prove_mutant.sh PATCH`` gives a
``mutant_csa_bit``                  counterexample, and ``test=functions`` fails on a
                                    patched copy (run 16)
``mutant_table_b_enable``           the bench check on a patched copy, where 8 of the
                                    12 runs fail; ``scripts/prove_mutant.sh PATCH``
                                    gives a counterexample
==================================  ====================================================

``mutant_table_b_enable`` drops the valid and function terms from table
B's read enable, as mutant 107 of the sign-off's mutant check does in lane
3, so table B is read in every cycle whose last operand called for it. To
run it, the project is copied without ``build``, the patch is applied in
the copy, and the sign-off's bench check is run there with an out folder
of its own::

    signoff run signoff/sfu.toml --only bench -j 4 --out OUT

With the bench of commit cd5a96c, eight runs failed this way, each first
on a line like the one below. The four ``test=mbist_fault`` runs send no
instruction and pass. ``scripts/prove_mutant.sh`` gave a counterexample
at frame 1.

.. code-block:: text

   BENCH FAIL [workload] cycle 2216 (2362256): assertion: table B read in
   lanes {3} with no beat calling for it

The sign-off's mutant check at the same commit caught 30 of 30 drawn
mutants and 20 of 20 in control logic, against bars of 26 and 14. Mutant
107 is caught by ``test=workload``, and no mutant survives. On the patched
sources of release 1.1 the check again caught 30 of 30 and 20 of 20, and
line and branch coverage stayed at 100%.

5. Checks of release 1.1 on bad sources
=======================================

Each check added in release 1.1 was seen to fail on a throwaway edit of a
copy of the patched RTL, or on the RTL of release 1.0 for the IDCODE. They
are listed below with the run and the first message of the check, as the
Verilator build of the sign-off's bench gave them. Seven of the edits are
kept as patches in ``tests/cases/eco_bench_*.patch``, each with the run
it needs and the text its failure must name, and ``make eco-bench-cases``
(part of ``make ci`` and ``make signoff``) applies each to a copy of the
patched sources and runs that one run in the simulator. Their first
messages there can differ from the table's, because the simulator's
random choices differ, but each names the check that the table gives.

==================================  ============  ==============================================
Edit                                Run           Message
==================================  ============  ==============================================
RTL of release 1.0                  ``mbist``     IDCODE after power-up reads 15f75001
IDCODE part number bit 0 inverted   ``mbist``     IDCODE after power-up reads 25f74001
read address bit 0 inverted at      ``workload``  table B of lane 0 read at address 140, ...
the macro (``sfu_table.v``)                       calls for word 141
write address bit 0 inverted at     ``workload``  table A of lane 0 written at address 1 ...,
the macro                                         the table load calls for address 0
bit 0 of the low half inverted      ``workload``  written at address 0 with ...cc, the table
(``sfu_config.v``)                                load calls for address 0 with ...cd
lane 0 also selected by writes to   ``config``    table A of lane 0 written at address 0 ...,
lane 1                                            and no table load is due
table B also written by every       ``workload``  MBIST writes with 6 words of table loads not
broadcast                                         yet written
table A of lane 2 never writes      ``config``    after the fitted load 1 table words differ
address 34                                        from the image, first table A of lane 2
                                                  address 34 holds no write
configuration applied without the   ``config``    table A of lane 0 written while quad 8 of
drain (``sfu_intake.v``)                          instruction 8 ... is in flight
chip enable of the macro stuck at   ``workload``  table A of lane 0 has 8 words of table loads
0                                                 not yet written
==================================  ============  ==============================================

The missed word also fails the check of words due after the drain, and
later reads of that table fail while words of a load ahead are due. The
same messages as for a chip enable stuck at 0 come from one gated by
``scan_en`` instead of its inverse, and from the gate's output inverted. A
chip enable stuck at 1, or the ungated enable of release 1.0, passes
``workload``, ``config`` and ``mbist``, since it differs from the patched
RTL only while ``scan_en`` is high. No run raises ``scan_en``, because
every run is repeated on the final netlist, where a high ``scan_en``
shifts the scan chains and corrupts the state that the run holds. The
sign-off's mutant check sets such a mutant aside rather than counting it,
by its rules for a memory's pins while idle and for a change that shows
only when a clock gate's test pin rises.

Before release 2.0 the cases ran from the project root, where the simulator
found the bench's headers in ``tb/`` ahead of the patched copy, so the
IDCODE case failed on release 1.0's IDCODE whatever its edit did. Each
copy now runs in its own folder, and the IDCODE case fails on the edited
bit (25f74001).

6. Release 2.0
==============

Release 2.0 runs the same twelve runs on release 1.1's patched sources
with release 2.0's patch, which changes the expected IDCODE to 0x35F75001
and nothing else. ``make speed-tb-diff`` holds the two patched testbenches
to that one line and fails on any other difference (its bad input changes
``QUAD_LATENCY``), and ``make speed-bench-cases`` runs ``test=mbist`` on a
copy whose RTL keeps IDCODE version 2, which must fail with "IDCODE after
power-up reads 25f75001".

Every run gives ``+period_ns=0.995`` ahead of the sign-off's own
``+period_ns=1``, and the testbench takes the first. Its power-up drops
``rst_n`` at an absolute 1 ns, which at a 1.0 ns period is the falling
edge of ``clk`` at which it checks that the outputs are quiet while
``rst_n`` is low. In a gate-level run from a random start that check reads
the outputs in the time step in which ``rst_n`` falls, before the reset
gating has acted, and every run failed at cycle 1 (run 37). At 0.995 ns
the edge comes 5 ps earlier, within the sign-off's 1% of the period. The
race stays in the locked testbench and is listed among the open items.

7. Release 3.0
==============

Release 3.0 runs the same twelve runs on release 1.1's patched sources
with release 3.0's patch, which changes the expected IDCODE to 0x45F75001
and nothing else. ``make compact-tb-diff`` holds the patched testbench to
release 1.1's patched testbench, where that one line alone may differ. Its
bad input changes the MBIST instruction code beside the IDCODE and must be
refused, and a testbench folder that does not exist must stop the check.
``make compact-bench-cases`` runs ``test=mbist`` on a copy whose RTL puts
the IDCODE version back to 3, release 2.0's, which must fail with
"IDCODE after power-up reads 35f75001".

The runs take the sign-off's own ``+period_ns=1.06667`` and clock ``clk``
at 937.5 MHz, without release 2.0's 0.995 ns period. At that period the
power-up drops ``rst_n`` 67 ps ahead of the falling edge of ``clk`` at
which the outputs are checked, as in releases 1.0 and 1.1, and not at
that edge as at 1.0 GHz.

The partial sign-off run of release 3.0's RTL checks (CI's step
``ci-compact-rtl``) passed the lock, design, bench, coverage and mutant
checks. The bench check passed 16 of 16 items, the twelve runs among them,
and gave 10.667 cycles an instruction with two or more free ports, 16
cycles with one, and a result latency of 10 cycles. Coverage reached 482
of 482 lines and 368 of 368 branches, and the mutant check caught 30 of 30
drawn mutants and 20 of 20 in control logic, with no survivor. In the same
step the testbench diff passed on the patched testbench and failed on its
bad input, and the bench bad input failed as it should.

8. Release 3.1
==============

Release 3.1 runs the same twelve runs on release 3.0's patched sources
with release 3.1's patches. Its RTL patch takes the IDCODE version field
from the revision cells of ``sfu_revision``, set to 5, and its testbench
patch changes the expected IDCODE to 0x55F75001 and nothing else.
``make spares-sources`` applies release 1.1's patches, then release
3.0's and release 3.1's, to a copy in ``build/sfu_spares/src``. The runs
take the sign-off's own ``+period_ns=1.06667``, as in release 3.0.

``make spares-tb-diff`` holds release 3.1's patched testbench to release
3.0's, where the IDCODE line alone may differ, and on the current sources
reports one line in six files, the IDCODE 0x55F75001. The check reads the
bench's own files (``sfu_tb.sv``, its headers, the table model and the
cell models). The netlist benches in ``tb/netlist`` are outside it, and
their patch, ``spares/tb_netlist.patch``, changes their IDCODE alone.
``make spares-tb-diff-cases`` applies each bad input below to a copy of
the patched testbench, where the check must refuse it, and gives it a
testbench folder that does not exist, where the check must stop as unable
to run. The results below are those of the cases' logs in
``build/sfu_spares/tb_diff_cases``.

=====================================  ==========================================  ==============================
Bad input                              Change                                      Result
=====================================  ==========================================  ==============================
``spares_tb_extra_change.patch``       capture instruction code 0101 changed to    1 of 2 differences not allowed
                                       0110, beside the IDCODE
``spares_tb_idcode_metal.patch``       IDCODE of the rehearsal, 0x65F75001         1 of 1 differences not allowed
``spares_tb_idcode_release30.patch``   IDCODE left at release 3.0's, 0x45F75001    IDCODE changed in 0 lines, not
                                                                                   in exactly one
missing folder                         none                                        cannot run, exit 2
=====================================  ==========================================  ==============================

The revision cells are kit tie cells, and the bench has no model of its
own for them, so the bench cases read the kit's cell models.
``make spares-bench-cases`` runs ``test=mbist`` on an unpatched copy of
the sources, which must pass, and on a copy with each bad input below,
which must fail with "IDCODE after power-up reads". Both bad inputs failed so,
and both unpatched copies passed (logs in
``build/sfu_spares/bench_cases``).

=====================================  ==========================================  ==============================
Bad input                              Change                                      First failure reads
=====================================  ==========================================  ==============================
``spares_bench_idcode_version.patch``  version field 4, release 3.0's              45f75001
``spares_bench_revision_drive.patch``  a tie-low cell drives each set version bit  05f75001
=====================================  ==========================================  ==============================

The partial sign-off run of release 3.1's RTL checks (CI's step
``ci-spares-rtl``, report in ``build/signoff/ci_spares/report.json``)
passed the lock, design, bench, coverage and mutant checks. The bench
check passed 16 of 16 items, the twelve runs among them, and gave 10.667
cycles an instruction with two or more free ports, 16 cycles with one,
and a result latency of 10 cycles. Coverage reached 482 of 482 lines and
368 of 368 branches, and the mutant check caught 30 of 30 drawn mutants
and 20 of 20 in control logic.

The metal-only rehearsal on release 3.1 has sources of its own, made by
``make metal-sources`` into ``build/sfu_metal/src`` from release 3.1's
patches and the rehearsal's. Its RTL patch sets the version to 6, and its
testbench patches change the expected IDCODE to 0x65F75001 alone.
``make metal-tb-diff`` holds the rehearsal's patched testbench to release
3.1's in the same way and reports one line in six files, the IDCODE
0x65F75001.
Its bad inputs are listed below with their results, from the logs in
``build/sfu_metal/tb_diff_cases`` and ``build/sfu_metal/bench_cases``.
The missing folder again stops the check, and the unpatched copy of the
bench case passes.

=====================================  ==========================================  ==============================
Bad input                              Change                                      Result
=====================================  ==========================================  ==============================
``metal_tb_extra_change.patch``        BYPASS code 1111 changed to 1110, beside    1 of 2 differences not allowed
                                       the IDCODE
``metal_tb_idcode_release31.patch``    IDCODE left at release 3.1's, 0x55F75001    IDCODE changed in 0 lines, not
                                                                                   in exactly one
``metal_bench_idcode_version.patch``   version field 5 in the rehearsal's RTL,     first failure reads 55f75001
                                       run by ``make metal-bench-cases``
=====================================  ==========================================  ==============================

``make ci-metal-rtl`` runs the sign-off's RTL checks on the rehearsal's
sources, and the rehearsal's run record gives their results.

9. Release 3.1.1
================

Release 3.1.1 runs the same twelve runs on release 3.1's patched sources
with release 3.1.1's patches, which ``make repair-sources`` applies to a
copy in ``build/sfu_repair/src``. Its testbench patch changes the expected
IDCODE to 0x75F75001 and adds the checks below to two existing runs, so
no testbench diff holds it to release 3.1's. The table model keeps each
table's chip enable, write enable and address in its package as they
change, not only at its clock edges, and can watch them over a window
that the bench opens and closes.

=========================================  ==============  ===============================================
Check                                      Run             Holds
=========================================  ==============  ===============================================
TAP reset after a finished run: ``clk``    test=           no run starts: ``op_ready`` stays high for 60
stopped low through ``trst_n``, or         mbist_reset     cycles, ``busy`` never reads 1, the status
``trst_n`` low 0.1 to 0.5 ns between two                   reads all clear, and every function's vectors
edges, or across one or two edges                          compute on the tables loaded before
TAP reset whose T1, T2 or T3 is a run's    test=           no second run, and the status cleared after T1
last edge, ``clk`` running or stopped      mbist_reset     and kept (done alone) after T2 and T3
request taken at the third and at the      test=           refused at the third (done and aborted, no
fourth edge after ``rst_n`` is released    mbist_reset     run), started at the fourth
shader reset in a running March            test=           no table accessed at the second edge after
                                           mbist_reset     ``rst_n`` falls, run ended done and aborted
``rst_n`` falling 30 ps before the edge    test=reset      no chip enable, write enable or address of any
that ends a high half's apply cycle                        table changes before that edge, the word
(lane 0, table A, word 5)                                  lands whole, no other word changes, traffic
                                                           resumes on the kept tables
=========================================  ==============  ===============================================

The runs of the first, second, third and fifth checks fail on release
3.1's RTL, which ``make repair-bench-cases`` holds: it runs each case of
``tests/cases/repair_before_*.txt`` on release 3.1's RTL with release
3.1's IDCODE, where the named run must fail with the case's message, and
on the repair's, where it must pass. Release 3.1 passes the fourth check
too, since it ends the run at the first edge. ``make
repair-bench-patch-cases`` therefore applies
``tests/cases/repair_bench_march_mask.patch``, which drops the March's
mask in the repaired RTL, and the run must fail there with "table
accessed in the cycle after a shader reset". The results of the cases
are listed below (logs in ``build/sfu_repair/bench_before`` and
``build/sfu_repair/bench_patch_cases``).

=================================  ===============  ==================================================
Case                               Run              First failure on release 3.1 or the patched RTL
=================================  ===============  ==================================================
``repair_before_tap_reset.txt``    test=            TAP reset started an MBIST run: TAP reset with clk
                                   mbist_reset      stopped, op_ready fell at edge T3 after trst_n rose
``repair_before_refusal.txt``      test=            request taken at the third edge after the release
                                   mbist_reset      of rst_n started a run
``repair_before_reset.txt``        test=reset       table pins changed after rst_n fell: table A of
                                                    lane 0 from enable 1 write 1 address 5 to enable 0
                                                    write 0 address 165
``repair_bench_march_mask.patch``  test=            table accessed in the cycle after a shader reset:
                                   mbist_reset      12 tables at the second rising edge of clk
=================================  ===============  ==================================================

The TAP resets at a run's end also fail on release 3.1 for T1 and T2,
which the first check's failures hide under the bench's failure limit
unless ``+fail_limit`` is raised. The request check places the ``tck``
edge that leaves Update-DR in the middle of a ``clk`` cycle and fails the
run with a "bench:" message when its own placement is off, so a change of
the TAP sequence's length is reported rather than passed.

10. Release 2.0.1
=================

Release 2.0.1 runs the same twelve runs on release 2.0's patched sources
with release 2.0.1's patches, which ``make speed-repair-sources`` applies
to a copy in ``build/sfu_1ghz_repair/src``. Its testbench patch is
release 3.1.1's with the expected IDCODE 0x85F75001, so the checks of
section 9 run unchanged on it. The 1.0 GHz configuration runs the bench
at 0.995 ns, as release 2.0's does (section 6), and the 937.5 MHz
configuration at the bench's own period.

``make speed-repair-bench-cases`` runs each case of
``tests/cases/repair_before_*.txt`` with release 2.0.1's testbench on
four copies: release 1.1's RTL at 937.5 MHz and release 2.0's at 0.995
ns, each with its own IDCODE, where the named run must fail with the
case's message, and release 2.0.1's at both periods, where it must pass.
``make speed-repair-bench-patch-cases`` applies
``tests/cases/repair_bench_march_mask.patch`` to release 2.0.1's sources
and runs it at 0.995 ns. The results are listed below (run 57, logs in
``build/sfu_1ghz_repair/bench_before`` and
``build/sfu_1ghz_repair/bench_patch_cases``).

=================================  ===============  ==================================================
Case                               Run              First failure on releases 1.1 and 2.0, or on the
                                                    patched RTL
=================================  ===============  ==================================================
``repair_before_tap_reset.txt``    test=            TAP reset started an MBIST run: TAP reset with clk
                                   mbist_reset      stopped, op_ready fell at edge T3 after trst_n
                                                    rose, with nothing queued (both releases)
``repair_before_refusal.txt``      test=            request taken at the third edge after the release
                                   mbist_reset      of rst_n started a run (both releases)
``repair_before_reset.txt``        test=reset       table pins changed after rst_n fell: table A of
                                                    lane 0 from enable 1 write 1 address 5 to enable 0
                                                    write 0 address 165 (both releases)
``repair_bench_march_mask.patch``  test=            table accessed in the cycle after a shader reset:
                                   mbist_reset      12 tables at the second rising edge of clk
=================================  ===============  ==================================================

The late shader reset falls 30 ps before the edge at either period, so
both clocks place it inside the macro's setup window. Release 2.0.1's copies
passed each run at both periods.
