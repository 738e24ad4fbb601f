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
operands for one 64-thread wavefront instruction at a time. It has no
register-file read port of its own. Each cycle it borrows one of the four
128-bit read ports that the vector slots leave free, takes four operands
from it, and returns four results on its own 128-bit write-back port.

An instruction is 16 beats. A beat is one quad of four threads (quad ``q``
holds threads ``4q`` to ``4q+3``), and thread ``4q+j`` is always computed
by evaluator lane ``j``. With a free read port every cycle, an instruction
takes 16 cycles. Every result reaches the write-back port exactly 9 cycles
after the grant of its read port.

All functional ports are synchronous to the rising edge of ``clk``. Cycle
``n`` is the clock period that begins at rising edge ``n``. A value
"driven in cycle n" is stable before rising edge ``n+1``, where it is
sampled.

2. Ports
========

The ports are listed below for the built configuration of four lanes.

==================  =====  =====  ===========================================
Port                Dir    Width  Description
==================  =====  =====  ===========================================
clk                 in     1      shader clock, 937.5 MHz
rst_n               in     1      shader reset, active low, asynchronous assert
op_valid            in     1      a packet is offered on op_data
op_data             in     48     operation or configuration packet
op_ready            out    1      a packet is accepted when valid and ready
usage_mask          in     4      bit k set: a vector slot reads port k next cycle
rd_data             in     512    read port k on bits 128k+127:128k
rd_grant            out    4      read port taken by the slot, one-hot or zero
rd_reg              out    10     source register of the granted read
rd_quad             out    4      quad of the granted read
wb_valid            out    1      a write-back beat is on wb_*
wb_reg              out    10     destination register of the beat
wb_quad             out    4      quad of the beat
wb_data             out    128    thread 4q+j result on bits 32j+31:32j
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
clock gate. It must be low in functional operation.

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
44:42     lane       lane index; a value of 4 or more writes nothing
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
quad, or has a beat between its grant and its write-back. Every
instruction therefore computes all 16 of its beats with exactly the tables
and modes written by the packets accepted before it, and none written
after it.

4. Read-port borrowing
======================

4.1 Usage mask
--------------

``usage_mask`` is sampled at every rising edge. Bit ``k`` sampled at the
start of cycle ``n`` means that a vector slot reads port ``k`` in cycle
``n``. A bit must be set only for a port that a vector slot really reads
in that cycle. A held or empty bundle sets no bit, so the slot always makes
progress. The slot has no time-out: a port that is reported busy for ever
starves it.

4.2 Grant
---------

In cycle ``n``, when the instruction at the head of the queue has a quad
left to grant and the sampled mask has a zero bit, the slot drives
``rd_grant`` with exactly one bit set, for the lowest-numbered free port,
and drives ``rd_reg`` with the instruction's ``src`` and ``rd_quad`` with
the quad. Quads are granted in order 0 to 15, one per cycle at most. In
any other cycle ``rd_grant`` is zero, and ``rd_reg`` and ``rd_quad`` carry
no meaning. The grant depends only on registers (the sampled mask and the
queue), never on an input in the same cycle.

The register file reads the granted port in cycle ``n`` and drives the four
operands on that port's ``rd_data`` bits in cycle ``n + RF_LATENCY``, with
``RF_LATENCY`` = 2. Operand word ``j`` of a port (bits 32j+31:32j of the
port) is thread ``4q+j``. The other ports' ``rd_data`` bits are not read in
that cycle.

5. Write-back
=============

A beat whose port was granted in cycle ``n`` is driven on ``wb_valid``,
``wb_reg``, ``wb_quad`` and ``wb_data`` in cycle ``n + 9``. ``wb_reg`` is
the instruction's ``dst``, and ``wb_quad`` is the beat's quad. Beats leave
in the order of their grants, one per cycle at most, and the write-back has
no back-pressure. When ``wb_valid`` is low, ``wb_reg``, ``wb_quad`` and
``wb_data`` carry no meaning. Back-to-back instructions of different
functions overlap in the lanes without a gap.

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

Each lane has table A and table B, each 256 words of 64 bits. A word holds
one segment's constant, linear and quadratic coefficients, in the format
and at the addresses of the word map in the datapath document. The tables
are not reset. Their contents are undefined at power-up and after an MBIST
run, and must be loaded before an instruction uses them. A shader reset
leaves them unchanged.

7.2 Half-word writes
--------------------

Each lane has one 32-bit low-half holding register, cleared by the shader
reset. A low-half write (``half`` = 0) only loads the holding register of
every lane it addresses. A high-half write (``half`` = 1) writes the word
``{data, holding register}`` to the addressed table and address in every
lane it addresses. The high half therefore completes the most recent low
half that reached that lane, whatever table or address the low half named.
For example, a low half for table A in lane 2, then a broadcast low half
for table B, then a high half for table A in lane 2 writes
``{high, broadcast low}`` to table A of lane 2. A high half with no low
half since reset writes zeros in bits 31:0.

7.3 Mode registers
------------------

Mode writes go to every lane. Writes to an index that is not listed are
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
``rd_grant`` and ``wb_valid`` are low, so no transfer is offered or
accepted. Packets in the queue and beats in the lanes are discarded. The
mode registers and holding registers return to their reset values. The
tables and the MBIST status keep their contents. An MBIST run that is
pending or running is ended, and its status reads done and aborted.

``clk`` must run while ``rst_n`` is low, for at least four cycles. After
``rst_n`` rises, ``op_ready`` rises at the third rising edge of ``clk`` at
which ``rst_n`` is sampled high. A packet offered earlier is not taken,
and one offered in that cycle is accepted at its end.

A shader reset alone leaves the TAP working. Its MBIST status stays
readable, and a run request that has not started is refused (section 9.4).

8.2 TAP reset
-------------

``trst_n`` resets the TAP asynchronously to Test-Logic-Reset, with IDCODE
selected. The TAP also enters Test-Logic-Reset after five rising edges of
``tck`` with ``tms`` high. A TAP reset alone leaves functional traffic
untouched and never starts an MBIST run. A run in progress finishes and
sets its status. When no run is pending or running, a TAP reset clears the
MBIST status to zero, which also gives the status its value at power-up.
``trst_n`` must be asserted at power-up, with at least one rising edge of
``clk`` while it is low, so that the MBIST status starts cleared.

9. Test
=======

9.1 Modes
---------

==========  =========  ===========================================================
Mode        clk        Conditions
==========  =========  ===========================================================
func        937.5 MHz  scan_en low, no MBIST run
shift       100 MHz    scan_en high, rst_n high
capture     937.5 MHz  scan_en low, rst_n high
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
1000       MBIST     12       MBIST request and status
1111       BYPASS    1        captures 0
=========  ========  =======  ===============================================

The IDCODE is 0x15F75001: version 1 (bits 31:28), part number 0x5F75
(bits 27:12), manufacturer field 0x000 (bits 11:1) and bit 0 set. The
manufacturer field is a parameter of the top level, set at chip
integration.

9.4 MBIST register
------------------

The MBIST register captures the status in Capture-DR and acts on its bit 0
in Update-DR.

======  ===========  ===========================================================
Bit     Name         Capture value
======  ===========  ===========================================================
0       pending      a run request has not yet been completed or refused
1       busy         a run is waiting for the slot to drain, or running
2       done         the last request has ended
3       aborted      the last request was ended or refused by a shader reset
11:4    fail         fail[m] set: macro m read a wrong value in the last run
======  ===========  ===========================================================

Macro ``m`` is table A of lane ``m/2`` for even ``m`` and table B of lane
``(m-1)/2`` for odd ``m``.

An Update-DR with bit 0 set, while ``pending`` is clear, sends a run
request to the clk side, and ``pending`` sets. A request while ``pending``
is set is ignored. The clk side answers every request, and ``pending``
clears two or three ``tck`` cycles after the answer.

When a request reaches the clk side while the shader domain is out of
reset and no run is pending or running, the run starts. Starting clears
``done``, ``aborted`` and ``fail`` and sets ``busy``, and from then on
``op_ready`` is low. Packets already in the queue are processed, and the
March C- sequence begins once the slot has drained and the queue is empty.
It runs on all eight macros in parallel, at the functional clock, with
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

A run overwrites every table. They must be loaded again before the next
instruction.

10. Requests that meet
======================

The cases below list every resource that two requests can reach together,
with the outcome.

===============================================  ==================================================
Case                                             Outcome
===============================================  ==================================================
configuration packet behind an instruction       applied after that instruction's last write-back
instruction behind a configuration packet        starts after the packet is applied
two table writes to one word                     applied in order, the later one stays
low halves for two tables, then one high half    the high half completes the later low half
usage mask with every port busy                  no grant in that cycle, the quad waits
MBIST request while packets are queued           queued packets finish first, then the run
MBIST request while a request is pending         ignored
packet offered in the cycle op_ready rises       accepted at the end of that cycle
shader reset during an MBIST run                 run ends, status done and aborted
TAP reset during an MBIST run                    run finishes, status set as usual
shader reset with a run request pending          refused, status done and aborted
===============================================  ==================================================
