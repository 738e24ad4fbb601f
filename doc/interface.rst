.. ============================================================================
.. interface.rst : ports, packets, protocols and registers of sfu
.. ============================================================================

=====================================
Transcendental slot: interface
=====================================

1. Design
=========

The transcendental slot (``sfu``) is the fifth slot of the shader SIMD
engine's VLIW bundle. It evaluates RCP, RSQ, LOG2, EXP2 and SIN on FP32
operands for 64-thread wavefront instructions. It has no register-file read
port of its own. Each cycle it borrows up to two of the four 128-bit read
ports that the vector slots leave free, takes four operands from each, and
returns the results on two 128-bit write-back ports of its own.

An instruction is 16 beats. A beat is one quad of four threads (quad ``q``
holds threads ``4q`` to ``4q+3``). Six evaluator lanes form two groups.
Lanes 0 to 3 are the quad group, which takes one quad a cycle and computes
thread ``4q+j`` in lane ``j``. Lanes 4 and 5 are the pair group, which
takes one quad every second cycle and computes it in two halves. Threads
``4q`` and ``4q+1`` enter lanes 4 and 5 first, and threads ``4q+2`` and
``4q+3`` enter the same two lanes one cycle later. The quad group returns
its results on write-back port 0 and the pair group on write-back port 1.

With two or more free read ports every cycle, the slot takes three quads
every two cycles, and an instruction takes 64 / 6 = 10.67 cycles on
average. With exactly one free port every cycle, it takes 16 cycles. A
result of the quad group reaches its write-back port exactly 9 cycles
after the grant of its read port, and a result of the pair group exactly
10 cycles after.

All functional ports are synchronous to the rising edge of ``clk``. Cycle
``n`` is the clock period that begins at rising edge ``n``. A value
"driven in cycle n" is stable before rising edge ``n+1``, where it is
sampled.

This document describes releases 3.1.1 and 2.0.1 of the block, which
repair the reset logic: release 3.1.1 that of release 3.1, the base of
the chip's cost-down derivative, and release 2.0.1 that of releases 1.1
and 2.0 in release 1.0's outline. Both behave as given here and differ in
the IDCODE alone (section 9.3).
Release 1.1 differs from release 1.0 in test
alone: no table is enabled while ``scan_en`` is high (section 9.2), and
the IDCODE carries version 2. Release 3.0, the compact derivative, is
release 1.1's logic laid out again in a die 20% smaller, with ``clk`` at
937.5 MHz and every port on release 1.0's edge and in release 1.0's order
along it. Its scan chains are its own, and its IDCODE carries version 4.
Functional and MBIST operation, the latencies and the cycle counts are
those of release 1.0.

Release 3.1 is release 3.0 laid out again in the same outline and with
the same pins, with spare cells for repairs made in metal. Its ports and
their operation are release 3.0's. Its scan chains are its own and also
hold the spare flip-flops, and its IDCODE carries version 5 (section
9.3).

Release 3.1.1 is release 3.1 with two faults of the reset logic mended,
laid out again in the same outline and with the same pins. A TAP reset
never starts an MBIST run, however many rising edges of ``clk`` fall
while ``trst_n`` is low (section 8.2). A shader reset that falls between
two edges changes no table pin before the next edge, and the MBIST status
takes it at that edge (section 8.1). Its scan chains are its own, and its
IDCODE carries version 7. Releases 1.0 to 3.1 keep both faults, and the
integration notes give what avoids them there.

Release 2.0, the speed grade, is the same logic laid out in release 1.0's
outline for ``clk`` at 1.0 GHz, with chains of its own and the IDCODE
0x35F75001.

Release 2.0.1 is release 2.0 with the same two faults mended, laid out
again for ``clk`` at 1.0 GHz in release 1.0's outline and with release
1.0's pins. It serves both chips in that outline: the one that took
release 1.1, with ``clk`` at 937.5 MHz, and the one that took release
2.0, at 1.0 GHz. Its ports and their operation are release 2.0's but for
the resets (sections 8.1 and 8.2). Its scan chains are its own, and its
IDCODE carries version 8.

2. Ports
========

The number of lanes is the parameter ``LANES`` of ``sfu``, 6 by default,
and only that value is built and specified. The ports are listed below. A
field of a port is named by its index, ``k`` for a read port (0 to 3) and
``p`` for a write-back port (0 or 1).

==================  =====  =====  ===========================================
Port                Dir    Width  Description
==================  =====  =====  ===========================================
clk                 in     1      shader clock, 937.5 MHz (1066.67 ps)
rst_n               in     1      shader reset, active low, asynchronous assert
op_valid            in     1      a packet is offered on op_data
op_data             in     48     operation or configuration packet
op_ready            out    1      a packet is accepted when valid and ready
usage_mask          in     4      bit k set: a vector slot reads port k next cycle
rd_data             in     512    read port k on bits 128k+127:128k
rd_grant            out    4      read ports taken by the slot, at most two bits set
rd_reg              out    40     source register read on port k, bits 10k+9:10k
rd_quad             out    16     quad read on port k, bits 4k+3:4k
wb_valid            out    2      bit p set: a write-back beat is on port p
wb_reg              out    20     destination register of port p, bits 10p+9:10p
wb_quad             out    8      quad of port p, bits 4p+3:4p
wb_data             out    256    results of port p on bits 128p+127:128p
scan_en             in     1      scan shift enable
scan_in             in     16     scan chain inputs
scan_out            out    16     scan chain outputs
tck                 in     1      TAP clock, 50 MHz, asynchronous to clk
trst_n              in     1      TAP reset, active low, asynchronous
tms                 in     1      TAP mode select
tdi                 in     1      TAP data in
tdo                 out    1      TAP data out
==================  =====  =====  ===========================================

``scan_in`` and ``scan_out`` are connected by the scan chains that the
implementation inserts. In the RTL, ``scan_out`` is tied low and
``scan_in`` is unread. ``scan_en`` also drives the test enable of every
clock gate and holds the chip enable of every table low. It must be low in
functional operation.

3. Operation port
=================

3.1 Transfer
------------

A packet is transferred at a rising edge of ``clk`` at which ``op_valid``
and ``op_ready`` are both high. ``op_ready`` comes from a register and does
not depend on ``op_valid`` or ``op_data`` in the same cycle. Every packet
kind is accepted the same way, in order, into a two-entry queue.
``op_ready`` is high exactly when the queue will have a free entry in that
cycle and the slot is neither in reset nor holding for MBIST (section 9.4).
An entry counts as free in a cycle in which the head leaves the queue
(section 3.3), so a full queue accepts a packet in the cycle in which the
last quad of its head instruction is granted, by either group, or its head
configuration packet is applied.

The sequencer may hold ``op_valid`` high with the same packet for any
number of cycles. A packet that is offered while ``op_ready`` is low is not
taken, and may be withdrawn.

3.2 Packet kinds
----------------

Bits 47:46 give the kind of packet.

==========  ====================  ==============================================
Bits 47:46  Kind                  Effect
==========  ====================  ==============================================
00          instruction           evaluates a function on 64 threads
01          table write           writes one half of a coefficient table word
10          mode write            writes one mode register
11          reserved              no effect, but is queued and applied in order
==========  ====================  ==============================================

The instruction packet has these fields. Bits not listed are ignored.

========  =========  ==========================================================
Bits      Field      Meaning
========  =========  ==========================================================
45:43     func       0 RCP, 1 RSQ, 2 LOG2, 3 EXP2, 4 SIN, 5 to 7 reserved
39:30     src        source register, driven on rd_reg
29:20     dst        destination register, driven on wb_reg
========  =========  ==========================================================

An instruction with a reserved ``func`` runs its 16 beats and returns the
default NaN (0x7FC00000) in every result.

The table write packet has these fields.

========  =========  ==========================================================
Bits      Field      Meaning
========  =========  ==========================================================
45        bcast      1: every lane; 0: only the lane in ``lane``
44:42     lane       lane index 0 to 5; 6 and 7 write nothing
41        table      0: table A, 1: table B
40        half       0: low half (bits 31:0), 1: high half (bits 63:32)
39:32     addr       word address
31:0      data       half-word data
========  =========  ==========================================================

The mode write packet has these fields.

========  =========  ==========================================================
Bits      Field      Meaning
========  =========  ==========================================================
39:32     index      mode register index (section 7.3)
31:0      data       register value
========  =========  ==========================================================

3.3 Order of application
------------------------

Packets take effect in the order they were accepted. An instruction starts
when it reaches the head of the queue, and leaves the queue in the cycle
that its last quad is granted. A configuration packet (table write, mode
write or reserved) at the head of the queue is applied only when the slot
is drained, and leaves the queue in the cycle it is applied. The slot is
drained when no earlier accepted instruction is queued, has an ungranted
quad, or has a beat between its grant and its write-back. A beat stops
counting in the cycle in which it is on write-back. A pair-group
beat is in flight until its whole quad has left on write-back port 1, so
operands of its second half that wait in the slot, and results of its
first half that are held for the write-back, keep the slot from being
drained. Every instruction therefore computes all 16 of its beats with
exactly the tables and modes written by the packets accepted before it,
and none written after it.

4. Read-port borrowing
======================

4.1 Usage mask
--------------

``usage_mask`` is sampled at every rising edge into the usage register.
Bit ``k`` sampled at the start of cycle ``n`` means that a vector slot
reads port ``k`` in cycle ``n``. A bit must be set only for a port that a
vector slot really reads in that cycle. A held or empty bundle sets no
bit, so the slot always makes progress. The slot has no time-out: a port
that is reported busy for ever starves it.

4.2 Grant
---------

The grant of cycle ``n`` depends only on registers, namely the usage
register sampled at edge ``n``, the queue, and whether the pair group took
a grant in cycle ``n-1``. It never depends on an input in the same cycle.
The free ports are the ports whose bit in the usage register is 0, taken
in ascending order. The rule is applied as follows.

1. When the head of the queue is an instruction and at least one port is
   free, the quad group is granted the lowest free port with the head's
   next quad ``q``. An instruction at the head always has at least one
   quad left to grant.
2. When in addition two or more ports are free, the pair group took no
   grant in cycle ``n-1``, and a second quad exists, the pair group is
   granted the second-lowest free port with that second quad. The second
   quad is quad ``q+1`` of the head. When ``q`` is 15, it is quad 0 of the
   second queue entry if that entry is an instruction, and there is none if
   the second entry is a configuration packet or the queue holds one entry.
3. In every other case the pair group is not granted. With exactly one
   free port, the quad group takes it.
4. An instruction leaves the queue in the cycle in which its last quad is
   granted. When the pair group took quad 0 of the next instruction in that
   cycle, the next instruction continues from quad 1.

Quads of an instruction are therefore granted in order 0 to 15, at most
two per cycle, and the two grants of one cycle may belong to two
instructions. Ports beyond the second free one are never used.

For every granted port ``k``, the slot drives ``rd_grant[k]`` high, field
``k`` of ``rd_reg`` (bits 10k+9:10k) with the ``src`` of the quad's
instruction, and field ``k`` of ``rd_quad`` (bits 4k+3:4k) with the quad.
``rd_grant`` has at most two bits set. For a port that is not granted, its
fields of ``rd_reg`` and ``rd_quad`` carry no meaning.

The examples below show the grant for several usage registers, written
as bits 3 to 0. The head
instruction is I, with ``src`` S and next quad 6 unless stated, and J is an
instruction in the second queue entry, with ``src`` T. "Pair in n-1" tells
whether the pair group took a grant in the cycle before.

=====  ======  =================  ========  ===============================
Usage  Pair    Head               rd_grant  Grants
       in n-1
=====  ======  =================  ========  ===============================
1111   any     I, quad 6          0000      none, quad 6 waits
1110   any     I, quad 6          0001      port 0: S, quad 6 (quad group)
1100   no      I, quad 6          0011      port 0: S, quad 6 (quad group);
                                            port 1: S, quad 7 (pair group)
1100   yes     I, quad 6          0001      port 0: S, quad 6 (quad group)
0000   no      I, quad 6          0011      port 0: S, quad 6 (quad group);
                                            port 1: S, quad 7 (pair group)
0110   no      I, quad 6          1001      port 0: S, quad 6 (quad group);
                                            port 3: S, quad 7 (pair group)
0000   no      I, quad 14         0011      port 0: S, quad 14; port 1: S,
                                            quad 15; I leaves the queue
0000   no      I, quad 15; J      0011      port 0: S, quad 15 (quad group);
                                            port 1: T, quad 0 (pair group);
                                            I leaves, J continues at quad 1
0000   no      I, quad 15; no     0001      port 0: S, quad 15; I leaves
               instruction next
=====  ======  =================  ========  ===============================

With every port free in every cycle, the grants alternate between two
quads and one quad a cycle. An instruction that starts with two grants
takes quads 0 and 1 in its first cycle, quad 2 in the next, and so on, up
to quad 15 in its eleventh cycle, which is shared with quad 0 of the next
instruction.

4.3 Operands
------------

The register file reads each granted port in cycle ``n`` and drives its
four operands on that port's ``rd_data`` bits in cycle
``n + RF_LATENCY``, with ``RF_LATENCY`` = 2. Operand word ``j`` of a port
(bits 32j+31:32j of the port) is thread ``4q+j``. The slot reads every
word of a granted port in cycle ``n+2`` only. The other ports' ``rd_data``
bits are not read in that cycle.

The table below gives the lane and the cycle in which each operand word
of a quad granted in cycle ``n`` enters its lane.

===========  ======  ====  ============================================
Group        Word    Lane  Enters the lane in
===========  ======  ====  ============================================
quad group   j       j     cycle n+2
pair group   0       4     cycle n+2
pair group   1       5     cycle n+2
pair group   2       4     cycle n+3, from the slot's half-quad register
pair group   3       5     cycle n+3, from the slot's half-quad register
===========  ======  ====  ============================================

5. Write-back
=============

Each group has its own write-back port. Port 0 carries the quad group's
beats on ``wb_valid[0]``, ``wb_reg[9:0]``, ``wb_quad[3:0]`` and
``wb_data[127:0]``. Port 1 carries the pair group's beats on
``wb_valid[1]``, ``wb_reg[19:10]``, ``wb_quad[7:4]`` and
``wb_data[255:128]``. On either port, ``wb_reg`` is the instruction's
``dst``, ``wb_quad`` is the beat's quad, and the result of thread ``4q+j``
is on bits 32j+31:32j of the port's ``wb_data`` field (bits
``128p + 32j + 31 : 128p + 32j`` of ``wb_data``).

The timing of a beat granted in cycle ``n`` is given below.

=====================  ==============  =====================================
Event                  Quad group      Pair group
=====================  ==============  =====================================
grant                  cycle n         cycle n
operands on rd_data    cycle n+2       cycle n+2
words 0 and 1 enter    cycle n+2       cycle n+2
words 2 and 3 enter    cycle n+2       cycle n+3
beat on write-back     cycle n+9       cycle n+10
=====================  ==============  =====================================

The pair group holds the results of words 0 and 1 for one cycle, so that
the four results of the quad leave together on port 1. Both ports may
carry a beat in the same cycle. The two beats of one cycle then carry
different quads, and never the same register and quad. For example, a
pair-group quad ``q+1`` granted in cycle ``n`` leaves on port 1 in cycle
``n+10``, together with quad ``q+2``, which the quad group was granted in
cycle ``n+1``, on port 0. The register file therefore takes up to two
quad writes a cycle from the slot.

Beats leave in the order of their grants, and so in quad order within an
instruction. No beat leaves after a beat that was granted after it. Of two
beats granted in one cycle, the quad group's leaves first, and two beats
that leave in one cycle are always the pair-group beat of some cycle ``n``
and the quad-group beat of cycle ``n+1``. The write-back has no
back-pressure. When ``wb_valid[p]`` is low, the
fields of port ``p`` in ``wb_reg``, ``wb_quad`` and ``wb_data`` carry no
meaning. Back-to-back instructions of different functions overlap in the
lanes without a gap.

6. Functions and results
========================

6.1 Functions
-------------

The functions, their accuracy and the method of evaluation are given in
the datapath document (lane datapath and word map). Accuracy is counted
against the exact result, before any flush to zero.

======  ======================  =============================================
Code    Function                Accuracy
======  ======================  =============================================
0       RCP, 1/x                within 1 ulp
1       RSQ, 1/sqrt(x)          within 1 ulp
2       LOG2, log2(x)           within 2 ulp
3       EXP2, 2^x               within 2 ulp
4       SIN, sin(2 pi x)        within 2^-22 absolute
======  ======================  =============================================

6.2 Special operands
--------------------

The results for special operands are exact and are listed below. Every NaN
result is the default NaN 0x7FC00000, whatever the operand's payload.

=========  ==========  ==========  ==========  ==========  ==========
Operand    RCP         RSQ         LOG2        EXP2        SIN
=========  ==========  ==========  ==========  ==========  ==========
NaN        NaN         NaN         NaN         NaN         NaN
+inf       +0          +0          +inf        +inf        NaN
-inf       -0          NaN         NaN         +0          NaN
+0         +inf        +inf        -inf        1.0         +0
-0         -inf        -inf        -inf        1.0         -0
x < 0      -1/abs(x)   NaN         NaN         2^x         sin
=========  ==========  ==========  ==========  ==========  ==========

The datapath document lists the finite operands whose results are exact
(for example LOG2 of 1.0 is +0, and SIN of a multiple of 0.5 is +0) and
the bounds at which EXP2 and RCP overflow to infinity or fall to zero.

6.3 Subnormals
--------------

With the flush bit of the control register clear (the reset value),
subnormal operands are normalized and evaluated as IEEE 754 specifies, and
results below the normal range are delivered as subnormals, rounded to
nearest. With the flush bit set, a subnormal operand is taken as a zero of
the same sign, and a result below the normal range is delivered as a zero
of the same sign.

7. Configuration
================

7.1 Coefficient tables
----------------------

Each of the six lanes has table A and table B, each 256 words of 64 bits,
twelve tables in all. A word holds one segment's constant, linear and
quadratic coefficients, in the format and at the addresses of the word map
in the datapath document, which also states which table each function
reads (section 3.1). The lane that computes a thread depends on the grants
(section 4.3), so every lane must hold the same words for an instruction's
results not to depend on the free ports. The tables are not reset. Their
contents are undefined at power-up and after an MBIST run, and must be
loaded before an instruction uses them. A shader reset leaves them
unchanged, and so does scan test that keeps the rules of section 9.2.

7.2 Half-word writes
--------------------

Each lane has one 32-bit low-half holding register, cleared by the shader
reset. A table write packet addresses lane ``lane`` (0 to 5) when ``bcast``
is 0, and all six lanes when ``bcast`` is 1. With ``bcast`` at 0, a
``lane`` value of 6 or 7 addresses no lane, so the packet writes nothing
and loads no holding register. A low-half write (``half`` = 0) only loads
the holding register of every lane it addresses. A high-half write
(``half`` = 1) writes the word ``{data, holding register}`` to the
addressed table and address in every lane it addresses. The high half therefore completes the most recent low
half that reached that lane, whatever table or address the low half named.
For example, a low half for table A in lane 2, then a broadcast low half
for table B, then a high half for table A in lane 2 writes
``{high, broadcast low}`` to table A of lane 2. A high half with no low
half since reset writes zeros in bits 31:0.

7.3 Mode registers
------------------

Mode writes go to all six lanes. Writes to an index that is not listed are
ignored. A shader reset returns every mode register to its reset value.

======  ==========  ==========  =============================================
Index   Name        Reset       Fields
======  ==========  ==========  =============================================
0       control     0x00000000  bit 0: flush subnormals to zero; others 0
======  ==========  ==========  =============================================

The datapath document lists any further mode registers of the lane.

8. Resets
=========

8.1 Shader reset
----------------

``rst_n`` is asynchronous in assertion and synchronized on release. While
``rst_n`` is low, and within the same cycle that it falls, ``op_ready``,
``rd_grant`` and both bits of ``wb_valid`` are low, so no transfer is
offered or accepted. Packets in the queue and beats in the lanes are
discarded at the first rising edge of ``clk`` after ``rst_n`` falls. A
configuration packet applied in the cycle in which ``rst_n`` falls is
applied at that edge. A high-half table write writes its whole word
there. A low half and a mode write have no lasting effect, since the
reset returns the holding and mode registers to their reset values at the
same edge. No table's chip enable, write enable, address or clock gate
changes between ``rst_n`` falling and that edge, and no configuration
packet is applied in the cycle after it, whatever the queue took there. This includes a pair-group quad whose second half waits in the
slot or whose first results are held, so no part of a quad granted before
the reset leaves on either write-back port after it. The mode registers
and holding registers return to their reset values. The tables and the
MBIST status keep their contents. The MBIST controller takes the reset
from a register at that first edge, so that its run state and its status
change together at the second rising edge after ``rst_n`` falls. An MBIST
run that is pending or running is then ended, and its status reads done
and aborted. The March C- sequence accesses no table in the cycle between
the two edges, so a run that the reset ends writes no further word.

``clk`` must run while ``rst_n`` is low, for at least four cycles. After
``rst_n`` rises, ``op_ready`` rises at the third rising edge of ``clk`` at
which ``rst_n`` is sampled high. A packet offered earlier is not taken,
and one offered in that cycle is accepted at its end. The grant rule
starts afresh, with no pair-group grant counted in the cycle before.

A shader reset alone leaves the TAP working. Its MBIST status stays
readable, and a run request that has not started is refused (section 9.4).
A request that the ``clk`` side takes at any of the first three rising
edges of ``clk`` at which ``rst_n`` is sampled high is refused. One taken
from the fourth such edge on, one edge after ``op_ready`` rises, starts
the run. A request taken at the first rising edge after ``rst_n`` falls
may start a run, which the reset ends at the next edge with the status
of a refusal.

8.2 TAP reset
-------------

``trst_n`` resets the TAP asynchronously to Test-Logic-Reset, with IDCODE
selected. The TAP also enters Test-Logic-Reset after five rising edges of
``tck`` with ``tms`` high, but that reset stays in the TAP and does not
reach the ``clk`` side. A TAP reset alone leaves functional traffic
untouched and never starts an MBIST run. A run in progress finishes and
sets its status, which is kept unless the TAP reset is still seen after
the run has ended. When no run is waiting or running, a TAP reset clears
the MBIST status (``done``, ``aborted`` and ``fail``) to zero, which also
gives the status its value at power-up.

The ``clk`` side sees ``trst_n`` through its own reset synchronizer of two
flip-flops, asynchronous in assertion and synchronized on release. It sees
the TAP reset from the moment ``trst_n`` falls up to and including the
second rising edge of ``clk`` at which ``trst_n`` is sampled high. At each
rising edge of ``clk`` within that time, the status is cleared if no run
is waiting or running at that edge, and the answer to the request is set
back to its value after power-up, as the TAP reset sets the request in
the TAP. A request made before the TAP reset that has not started is
thereby withdrawn and never starts a run, whether it has reached the
``clk`` side or not. The edges are listed below, with
T1 the first rising edge of ``clk`` at which ``trst_n`` is sampled high
after it rose.

========================================  =========  ======================
Rising edge of clk                        TAP reset  Status, when no run is
                                          seen       waiting or running
========================================  =========  ======================
first edge after trst_n falls             yes        cleared
every further edge while trst_n is low    yes        cleared
T1                                        yes        cleared
T2, the next edge                         yes        cleared
T3 and later                              no         kept
========================================  =========  ======================

A run that ends at edge E while the TAP reset is seen has set its status
at E, and that status is cleared at edge E+1 if E+1 is T2 or earlier. A
run that ends at T2 or later keeps its status. A run that ends while the
TAP reset is seen sets its answer back with the request, so no run
follows it. A request can start a run at T3 at the earliest.

At power-up, ``rst_n`` and ``trst_n`` must be low together over at least
three rising edges of ``clk``. The shader reset then clears the MBIST run
state before the TAP reset clears the status, so that the status starts
cleared.

9. Test
=======

9.1 Modes
---------

==========  =========  ===========================================================
Mode        clk        Conditions
==========  =========  ===========================================================
func        937.5 MHz  scan_en low, no MBIST run
shift       100 MHz    scan_en high, rst_n high
capture     937.5 MHz  scan_en low, rst_n high, op_valid low, loads of section 9.2
mbist       937.5 MHz  an MBIST run in progress, started through the TAP
==========  =========  ===========================================================

9.2 Scan
--------

Every ``clk`` register except the two reset synchronizers is on one of 16
scan chains from ``scan_in[i]`` to ``scan_out[i]``. The chains are defined
in the hand-off file of scan chains, which gives for each chain its cells
in shift order and whether each bit is inverted. While ``scan_en`` is high,
every clock gate passes the clock, and each ``clk`` edge shifts every chain
by one bit.

No table is enabled while ``scan_en`` is high. The chip enable of each
table is its release 1.0 enable, raised by a functional read, a
configuration write or an MBIST access, and gated by the inverse of
``scan_en``. The table's clock gate and read data register behave as in
release 1.0, because in shift ``scan_en`` opens the clock gate and selects
the scan input of the read flag whatever the enable. The
tables' clocks keep running in shift through the test enable of their
clock gates, and no register is clocked differently from release 1.0. The
write enable has no gate, because a table reads or writes only while its
chip enable is high. Scan shift therefore neither reads nor writes a
table, the tables draw no access power in shift, and each table's read
data output keeps the word of its last access.

In the launch and capture cycles ``scan_en`` is low, and the tables behave
as in functional operation. A table can then be read, and it can be
written by any register that lies within two ``clk`` edges of a table
write or an MBIST access. Every scan load, including the one shifted in
during the last unload, must hold the registers below at zero. Zero is
the register's own value, and the inversions in the chain file give the
bit that must be shifted in for it. The table gives each register with
its cell in the netlist and chain file, and what a one in it does.

==========================  =====================================  ==========================================
Register                    Cell                                   Effect of a one in the load
==========================  =====================================  ==========================================
u_intake.head_valid         u_intake.head_valid$_SDFF_PP0_         a table write at the head of the queue
                                                                   can be applied in the launch cycle and
                                                                   written at the launch edge
u_intake.next_valid         u_intake.next_valid$_SDFF_PP0_         the second entry becomes the head at the
                                                                   launch edge, and a broadcast high half
                                                                   for table A there writes all six A
                                                                   tables at the capture edge
u_mbist.busy_reg            u_mbist.busy_reg$_SDFFE_PP0P_          with the slot idle, a run starts at the
                                                                   launch edge and writes word 0 of all
                                                                   twelve tables at the capture edge
u_mbist.mbist_active_reg    u_mbist.mbist_active_reg$_SDFFE_PP0P_  the March C- sequence accesses every
                                                                   table at the first edge after scan_en
                                                                   falls, and writes it when the loaded
                                                                   element and phase are a write, even
                                                                   with rst_n low after the last unload
==========================  =====================================  ==========================================

``op_valid`` must stay low through the launch and capture cycles, so that
no packet is accepted at the launch edge and applied at the capture edge.
``rst_n`` stays high in shift and capture, as section 9.1 gives.

Under these rules the tables keep their contents through scan test and
need no reload after it. A read raised by the loaded state still returns
a word of the table, and the read data register takes the table's output
in the capture cycle. The bits that depend on it must be masked unless the
test program models the table image that was loaded before scan test.

Functional and MBIST operation do not change, since ``scan_en`` is low in
both.

9.3 TAP
-------

The TAP follows IEEE 1149.1 for its state machine, instruction register and
the IDCODE and BYPASS registers. It has no boundary-scan register, so
EXTEST and SAMPLE/PRELOAD are not provided. The instruction register is 4
bits and captures 0101. ``tdi`` and ``tms`` are sampled on the rising edge
of ``tck`` and ``tdo`` changes on the falling edge. ``tdo`` is 0 outside
Shift-IR and Shift-DR. Registers shift least significant bit first.

The instructions are listed below. Every other code selects BYPASS.

=========  ========  =======  ===============================================
Code       Name      Length   Data register
=========  ========  =======  ===============================================
0010       IDCODE    32       device identification, selected after reset
1000       MBIST     16       MBIST request and status
1111       BYPASS    1        captures 0
=========  ========  =======  ===============================================

The IDCODE is 0x75F75001 on release 3.1.1 and 0x85F75001 on release
2.0.1: version 7 or 8 (bits 31:28), part number 0x5F75 (bits 27:12),
manufacturer field 0x000 (bits 11:1) and bit 0 set. Release 3.1 read
0x55F75001, release 3.0 0x45F75001, release 2.0 0x35F75001, release 1.1
0x25F75001 and release 1.0 0x15F75001, with versions 5, 4, 3, 2 and 1
and the same other fields. The manufacturer field is a parameter of the
top level, set at chip integration. Each release's hand-off builds its
TAP table from its own copy of this section and section 9.4
(Transcendental slot: interface, release 3.1.1, TAP part, and release
2.0.1, TAP part), which give its IDCODE alone.

On release 3.1.1 each version bit is driven by a tie cell that abuts a
tie cell of the other value, so a change of metal alone can set a later
version. The metal-only rehearsal on release 3.1, which is not a release,
reads 0x65F75001 (version 6, with bits 28 and 29 changed). Release
2.0.1's version bits are constants of its RTL.

9.4 MBIST register
------------------

The MBIST register captures the status in Capture-DR and acts on its bit 0
at the rising edge of ``tck`` that leaves Update-DR.

======  ===========  ===========================================================
Bit     Name         Capture value
======  ===========  ===========================================================
0       pending      a run request has not yet been completed or refused
1       busy         a run is waiting for the slot to drain, or running
2       done         the last request has ended
3       aborted      the last request was ended or refused by a shader reset
4       fail[0]      table A of lane 0 read a wrong value in the last run
5       fail[1]      table B of lane 0 read a wrong value in the last run
6       fail[2]      table A of lane 1 read a wrong value in the last run
7       fail[3]      table B of lane 1 read a wrong value in the last run
8       fail[4]      table A of lane 2 read a wrong value in the last run
9       fail[5]      table B of lane 2 read a wrong value in the last run
10      fail[6]      table A of lane 3 read a wrong value in the last run
11      fail[7]      table B of lane 3 read a wrong value in the last run
12      fail[8]      table A of lane 4 read a wrong value in the last run
13      fail[9]      table B of lane 4 read a wrong value in the last run
14      fail[10]     table A of lane 5 read a wrong value in the last run
15      fail[11]     table B of lane 5 read a wrong value in the last run
======  ===========  ===========================================================

The flags are numbered by table, ``fail[m]`` in bit ``m+4`` standing for
table A of lane ``m/2`` when ``m`` is even and for table B of lane
``(m-1)/2`` when ``m`` is odd.

An Update-DR with bit 0 set, while ``pending`` is clear, sends a run
request to the clk side, and ``pending`` sets. A request while ``pending``
is set is ignored. The clk side answers every request, and ``pending``
clears two or three ``tck`` cycles after the answer.

When a request reaches the clk side while the shader domain is out of
reset (from the fourth rising edge of ``clk`` at which ``rst_n`` is
sampled high, section 8.1), the TAP reset is not seen (section 8.2) and
no run is waiting or running, the run starts. Starting clears ``done``,
``aborted`` and ``fail`` and sets ``busy``. ``op_ready`` then falls at
the third rising edge of ``clk`` after the ``tck`` edge that leaves
Update-DR, or one edge later when the request's synchronizer resolves
late, and stays low. Packets already in the queue are processed, and the
March C- sequence begins once the slot has drained and the queue is
empty. A pair-group quad that is still in flight delays the start until
it has left on write-back port 1. It runs on all twelve tables in parallel, at the functional clock, with
all-zero and all-one words, ten operations a word, which takes 2,560
cycles and a few more to fill and empty its pipeline. At its end ``busy``
clears, ``done`` sets, the request is answered and ``op_ready`` returns.

A shader reset while a run is waiting or running ends it, sets ``done``
and ``aborted`` and answers the request. A request that meets a shader
reset before it starts is answered the same way, with ``fail`` cleared,
so it never shows an earlier run's result. The status is otherwise kept
through a shader reset.

A result is read once ``pending`` and ``busy`` are both clear. ``done``,
``aborted`` and ``fail`` do not change from then until the next request
starts a run, so a TAP read never mixes two runs.

A run overwrites every table. It leaves the mode and holding registers
unchanged. The tables must be loaded again before the next instruction.

A TAP reset withdraws a request that has not started (section 8.2), and
``pending`` then reads 0 once the answer has reached the TAP. A run that
is waiting or running goes on through a TAP reset, with ``busy`` at 1,
and ``pending`` may read either value until the run ends. A request that
reaches the clk side before that run ends starts no run of its own and
is answered with that run's status. One that reaches it later starts a
run.

10. Requests that meet
======================

The cases below list every resource that two requests can reach together,
with the outcome.

===============================================  ==================================================
Case                                             Outcome
===============================================  ==================================================
configuration packet behind an instruction       applied in the cycle of that instruction's last
                                                 write-back on either port
instruction behind a configuration packet        starts after the packet is applied
two table writes to one word                     applied in order, the later one stays
low halves for two tables, then one high half    the high half completes the later low half
usage mask with every port busy                  no grant in that cycle, the quad waits
two free ports, pair group granted in n-1        only the quad group is granted
quad 15 of the head, next entry an instruction   granted with quad 0 of the next instruction, to
                                                 the quad group and the pair group, when two ports
                                                 are free and the pair group took no grant in n-1
quad 15 of the head, next entry configuration     only quad 15 is granted
both write-back ports valid in one cycle         two different quads, pair-group beat granted
                                                 one cycle before the quad-group beat
configuration packet with a half quad held       applied after the quad has left on port 1
MBIST request with a half quad held              run starts after the quad has left on port 1
shader reset with a half quad held               quad discarded, no beat on port 1 after reset
MBIST request while packets are queued           queued packets finish first, then the run
MBIST request while a request is pending         ignored
packet offered in the cycle op_ready rises       accepted at the end of that cycle
full queue, head leaves in that cycle            op_ready high, a packet is accepted
shader reset during an MBIST run                 run ends, status done and aborted
TAP reset during an MBIST run                    run finishes, status set as usual, or cleared
                                                 if the run ends before T2 (section 8.2)
TAP reset with a run request not yet started     request withdrawn, no run (section 8.2)
shader reset while a table write is applied      the write completes at the first edge, no other
                                                 word changes (section 8.1)
shader reset with a run request pending          refused, status done and aborted
===============================================  ==================================================
