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

2. Runs
=======

The twelve runs are listed below. Together they took 8.7 seconds on the
RTL in the sign-off's bench check at commit cd5a96c.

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
reset and edges            ``op_ready``, ``rd_grant`` and ``wb_valid`` low
                           from the fall of ``rst_n``; registered outputs
                           change only at a rising edge of ``clk``
table reads                each beat reads exactly the tables its operands
                           call for, and no table is read otherwise
completion                 every accepted instruction writes back 16 beats
                           before a 200 us watchdog
=========================  ===================================================

Each table model enrolls its instance name in the package
``fakeram_256x64_log`` and logs its enable, write and address pins at
every edge of its clock while the bench listens. The bench takes the lane
and table from the name with every character other than letters and
digits removed, so that the RTL and the flattened netlists give the same
text (``genlane3ulaneutableb``), and fails a run in which it does not find
each of the twelve tables exactly once.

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
107 is caught by ``test=workload``, and no mutant survives.
