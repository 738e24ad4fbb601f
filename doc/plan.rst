.. ============================================================================
.. plan.rst : specification, floorplan and clocking of sfu
.. ============================================================================

=====================================================
Transcendental slot: implementation specification
=====================================================

1. Design
=========

The transcendental slot (``sfu``) is the fifth slot of the shader SIMD
engine's VLIW bundle. It evaluates RCP, RSQ, LOG2, EXP2 and SIN (input in
turns) on FP32 operands for 64-thread wavefront instructions. The slot
owns no register-file read port. Each cycle it borrows one of the four
128-bit read ports that the vector slots leave free in that cycle, takes
four operands from it, and returns four results on its own 128-bit
write-back port. With a free port every cycle an instruction takes 16
cycles, and each result reaches the write-back port 9 cycles after the
grant of its port, against a limit of 10.

Each of the four evaluator lanes owns two 256x64 coefficient tables and
computes a piecewise quadratic, C0 + C1 x + C2 x^2, in which adjacent
segments are paired around a shared constant term ("Floating Point High
Performance Low Area SFU", section 3). The coefficients, the non-uniform
word map and the arithmetic are given in the lane datapath document. The
ports, packets and protocols are given in the interface document.

The block is built in ASAP7 at 937.5 MHz as one flat level, ``sfu``. It
has full scan in 16 chains, an IEEE 1149.1 TAP on ``tck`` and a March C-
MBIST for its eight macros.

2. Units
========

The units are listed below in data-flow order. Each is one module in
``rtl/``.

=====================  ===============  =========================================================
Unit                   Module           Function
=====================  ===============  =========================================================
op intake              sfu_intake       two-entry in-order queue, decode, drain rule, op_ready
configuration          sfu_config       low-half holding registers, table and mode writes
port scheduler         sfu_scheduler    usage register, free-port select, grant, delay line
operand stage          sfu_operand      granted port select, lane operands
evaluator lane (x4)    sfu_lane         range reduction, tables, polynomial, normalization
coefficient table      sfu_table        macro, MBIST input mux, read register, comparator
write-back             sfu_writeback    beat tags, write-back output registers
MBIST                  sfu_mbist        March C- controller, request handshake, status
TAP                    sfu_tap          1149.1 state machine, IDCODE, BYPASS, MBIST register
macro wrapper          sfu_sram         fakeram_256x64 coefficient macro
clock gate wrapper     sfu_clock_gate   ICG cell with scan test enable
synchronizers          sfu_sync         two-stage level synchronizer
reset synchronizers    sfu_reset_sync   asynchronous assert, synchronous release
=====================  ===============  =========================================================

3. Pipeline
===========

The pipeline has a fixed latency, so beats leave in the order of their
grants. Cycle 0 is the grant cycle. The table below gives the work of each
cycle and the register at its end.

======  ===========================================================  ==========================
Cycle   Work                                                         Registered at its end
======  ===========================================================  ==========================
-1      usage_mask sampled                                           usage register
0       free port from the registered mask, rd_grant driven          grant delay line
1       register file read                                           grant delay line
2       operands on rd_data, granted port selected                   lane operand
3       unpack, classify, normalize, range reduction, table address  macro address, offset
4       table read, squarer                                          read word, square
5       C0 + C1 x + C2 x^2 in one carry-save tree                    two carry-save vectors
6       carry-propagate add, leading-zero count, near-one product    polynomial value
7       normalization shift, LOG2 exponent merge                     normalized result
8       rounding, subnormal shift, exponent, special cases, packing  wb_* output registers
9       result on the write-back port
======  ===========================================================  ==========================

4. Clocks, resets and modes
===========================

``clk`` runs at 937.5 MHz (1066.67 ps), one sixteenth of the 15 Gb/s
GDDR6 pin rate, in the functional, capture and MBIST modes, and at 100 MHz
in scan shift. ``tck`` runs at 50 MHz and is asynchronous to ``clk``.

The shader reset ``rst_n`` enters an asynchronous-assert,
synchronous-release synchronizer. Its output gates op_ready, rd_grant and
wb_valid at the ports, and every other ``clk`` register that needs a reset
takes it synchronously, because the ASAP7 scan flip-flops have no
asynchronous reset. A second synchronizer of the same kind brings
``trst_n`` into the ``clk`` domain for the MBIST handshake. These two
synchronizers are the only ``clk`` registers outside the scan chains.

The crossings between the domains are listed below.

=================================  ==========  ==================================================
Signal                             Direction   Scheme
=================================  ==========  ==================================================
MBIST request toggle               tck to clk  two-stage synchronizer
MBIST answer toggle                clk to tck  two-stage synchronizer
MBIST busy                         clk to tck  two-stage synchronizer
done, aborted, fail[7:0]           clk to tck  held stable while the synchronized flags allow a read
trst_n                             to clk      reset synchronizer
=================================  ==========  ==================================================

The sign-off modes are listed below. Each is timed at SS (0.63 V, 100 C,
5% OCV) and FF, and TT gives the power.

=======  ==========  =============================  =================================================
Mode     clk         Held by case analysis          Timed
=======  ==========  =============================  =================================================
func     937.5 MHz   scan_en = 0, MBIST active = 0  functional paths, the TAP on tck
shift    100 MHz     scan_en = 1                    chains, lockup latches, scan pins
capture  937.5 MHz   scan_en = 0                    launch-on-capture at speed, scan pins
mbist    937.5 MHz   MBIST active = 1               controller, macro input muxes, comparators
=======  ==========  =============================  =================================================

5. Budgets
==========

5.1 Stage budget
----------------

One stage has the period less the setup uncertainty, the on-chip
variation of the clock and data paths, the launching flip-flop's clock to
output and the capturing flip-flop's setup.

=====================================  ==========
Item                                   ps
=====================================  ==========
period                                 1066.7
setup uncertainty                      -32
on-chip variation (5% of about 1100)   -55
clock to output, LVT scan flip-flop    -75
setup                                  -30
logic and wire                         875
=====================================  ==========

That is about 28 LVT gate levels of 30 ps. Cycles 3 and 7 carry the most
logic.

5.2 Port budgets
----------------

Port budgets count from the mean clock arrival at the block's registers.
Each input lands on a register close to its pin, and each output leaves
from one.

===================  ========  ===========================================
Ports                Budget    Time left inside the block
===================  ========  ===========================================
rd_data              430 ps    about 560 ps for pin, wire, select and setup
op_*, usage_mask     530 ps    about 460 ps
wb_*, op_ready       480 ps    about 500 ps from the clock at the register
rd_grant             480 ps    about 500 ps, of which about 450 ps for the
                               free-port select after the usage register
scan_*, tms, tdi     half the  lockups and TDO on an early clock tap
tdo                  period
===================  ========  ===========================================

The grant path is why the usage register, the free-port select and the
grant drivers stand at the south-west corner, next to the usage_mask and
rd_grant pins.

6. Floorplan
============

The floorplan section is completed from the first synthesis (section 9).

7. Power
========

The block is fed from bumps on a 50 um pitch over it, VDD and VSS
alternating, so a rail's nearest bumps are 70.7 um apart. The static drop
limit is 3% per rail at 1.25 times the power of all lanes busy every
cycle. Drop scales with current, so the sustained workload's own drop is
held to 3% / 1.25 = 2.4%. The macros are counted at their Liberty power,
which for a macro clocked every cycle exceeds the 1.5 mW estimate of the
requirements, so the basis is pessimistic.

8. Clock tree
=============

The clock pin stands at the middle of the west edge. Insertion delay at SS
is at most 350 ps and skew at most 80 ps at every corner, counted at every
register and macro clock pin. Each macro clock pin is driven by its own
clock gate at the north end of its channel, and all port registers form
one skew group.

9. Sizing
=========

The plan estimated 51,000 placed cells, listed below. The first synthesis
count replaces it.

=====================================================  ================
Part                                                   Cells (estimate)
=====================================================  ================
four lanes                                             37,000
operand, scheduler, intake, configuration, write-back  3,500
table interfaces, MBIST, TAP                           3,500
tree, hold and repair buffers                          7,000
total placed                                           51,000
=====================================================  ================

10. Test checks
===============

The final layout is also held to the checks below, which the sign-off
does not make. ``make check-own`` runs all of them, and each has a target
of its own. A check passes only when it has run to its end and found
nothing. A missing input, a line it cannot read, a tool that does not
start or a run past its time limit stops it with exit code 2, and a fault
found gives exit code 1. Both fail the target.

The checks, their inputs and their limits are listed below.

================  ===================  ==================================  ===========================================
Target            Script               Inputs                              Limit
================  ===================  ==================================  ===========================================
``check-scan``    ``check_scan.py``    final netlist, scan chain file      chain lengths within 2%, a lockup latch
                                                                           before every scan_out, every bit shifted
``check-mbist``   ``check_mbist.py``   final netlist                       IDCODE 0x15F75001, BYPASS, MBIST fail bits
                                                                           exactly as expected
``check-xprop``   ``check_xprop.py``   final netlist                       no unknown control output after reset
``check-slvt``    ``check_slvt.py``    final DEF and netlist               SLVT share at most 25%
``check-clock``   ``check_clock.tcl``  final DEF, parasitics               insertion delay at SS at most 350 ps,
                                                                           skew at SS and FF at most 80 ps
================  ===================  ==================================  ===========================================

10.1 Netlist simulation
-----------------------

The three simulation checks run the final netlist in four states from an
unknown start, with no delays. The platform's Verilog cell models exist
for RVT only, so a copy renamed for the LVT and SLVT cells is made in the
build folder at run time. Its flip-flops and latches change their outputs
10 ps after the clock edge, because the clock tree is otherwise a chain of
zero-delay buffers and a register on a short branch could update before
one on a long branch samples. The clock gate and the macro have project
models, and the macro model can be made to read one bit wrong.

10.2 Scan shift
---------------

The chain file gives each chain's registers in shift order, its lockup
latches and the inversions before and after each register. With
``scan_en`` and ``rst_n`` high and ``clk`` at 100 MHz, every chain is fed
128 bits of 0011 repeated, then zeros that carry a single one at bit
168 + 3k for chain k. ``scan_out`` is compared 1 ns before each rising
edge with the bit that entered as many cycles earlier as the chain has
registers, inverted where the chain inverts an odd number of times. Lockup
latches add no cycle. The cycle at which the single one arrives gives the
observed length, which must equal the register count.

The length spread is the difference between the longest and the shortest
chain over the shortest. Every chain must end on a DLL lockup latch in the
chain file, and in the netlist ``scan_out[k]`` must be driven by that
latch, through buffers at most.

10.3 TAP and MBIST
------------------

The TAP is driven through ``tck``, ``tms``, ``tdi`` and ``tdo`` alone, with
``clk``, ``rst_n`` and ``trst_n``. The two runs are listed below.

========  ============================================================  ==========================
Run       Sequence                                                      Expected
========  ============================================================  ==========================
access    IDCODE after reset and after loading 0010, BYPASS with a      0x15F75001, tdi one stage
          16-bit pattern, MBIST request and reads until pending and     late, done set and every
          busy clear                                                    fail bit clear
fault     macro 5 reads bit 5 of word 17 as one, MBIST as above         done set, fail bit 5 alone
========  ============================================================  ==========================

The fault is placed by the macro model's ``+sram_fault`` text, which is
the netlist's instance name of macro 5 with every character other than
letters and digits removed. The check stops when the text matches more or
fewer than one macro.

10.4 Four-state check after reset
---------------------------------

Both resets are asserted from time zero and released, ``rst_n`` after
``trst_n``. The data inputs (``op_data``, ``rd_data``, ``scan_in`` and
``tdi`` outside the shift states) are driven unknown, ``scan_en`` and
``op_valid`` low, and ``usage_mask`` changes every cycle. The slot then
idles for 200 cycles and an IDCODE is read through the TAP. The outputs
are watched as listed below.

======================================  ===============================  =====================================
Outputs                                 Sampled                          Rule
======================================  ===============================  =====================================
op_ready, rd_grant, wb_valid            every falling edge of clk        low while rst_n is low, never unknown
                                                                         after the release
tdo                                     every rising edge of tck         never unknown after the release
rd_reg, rd_quad, wb_reg, wb_quad,       not watched                      data, qualified by rd_grant and
wb_data                                                                  wb_valid
scan_out                                not watched                      with scan_en low it carries the last
                                                                         register of each chain, which has no
                                                                         reset
======================================  ===============================  =====================================

``op_ready`` must also rise after the release, so that an idle design
cannot pass. The IDCODE read here only moves ``tdo`` through the shift
states, and its value is judged by the TAP check.

10.5 SLVT share
---------------

The share counts the standard cells of the placed DEF whose name ends in
``_SL``, over all its standard cells. Tap, filler and decap cells are left
out, because the layout fills in every flavour, and so are the macros.
The netlist is counted the same way.

10.6 Clock insertion delay and skew
-----------------------------------

OpenROAD's timer reads the routed DEF, one corner's Liberty and the
functional-mode constraints, including their 5% on-chip variation, with
propagated clocks. The parasitics are the sign-off's extracted SPEF when
it has run, else an extraction of the routed DEF with the platform's
rules. The rising-edge arrival of ``clk`` is taken at every flip-flop and
macro clock pin. Insertion delay is the latest arrival at SS, and skew is
the latest less the earliest arrival at each corner. The lockup latches
are reported apart and not limited, because the one before each
``scan_out`` is clocked from an early tap on purpose.

10.7 Bad inputs
---------------

Every check is seen to fail on the bad inputs below, which
``make check-own-cases`` runs. A case passes when its check reports a
fault (exit code 1) naming the expected item. The same target runs each
check on a missing netlist or DEF, the scan check on a chain file it
cannot read, and the four-state check with no time to run and with a
simulator that cannot start, and expects each to stop as unable to run.

==============================  =============  ==============================================
Case                            Check          Fault
==============================  =============  ==============================================
bad_scan_enable_held.txt        scan           scan enable of one register held low
bad_scan_chains.txt             scan           one chain short by 2 of 12, one without its
                                               output lockup
bad_mbist_stuck_read.txt        MBIST          read register bit of macro 2 stuck at one
bad_xprop_reset.txt             four-state     shader reset synchronizer fed an unknown level
bad_slvt.def                    SLVT           three SLVT cells in eight
bad_clock_late_branch.tcl       clock          one leaf buffer of the tree made weak
==============================  =============  ==============================================

The netlist cases hold lines ``tie INSTANCE PIN VALUE``, which tie one pin
of a named register to 0, 1 or unknown in a copy of the final netlist.
