.. ============================================================================
.. interface_tap.rst : TAP sections of the release 2.0.1 interface
.. ============================================================================

=========================================================
Transcendental slot: interface, release 2.0.1, TAP part
=========================================================

Sections 9.3 and 9.4 of the interface document as released in 2.0.1, from
which the hand-off of release 2.0.1 builds its TAP instruction table. The
current releases are specified in the interface document itself.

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

The IDCODE is 0x85F75001: version 8 (bits 31:28), part number 0x5F75
(bits 27:12), manufacturer field 0x000 (bits 11:1) and bit 0 set. Release
2.0 read 0x35F75001, release 1.1 0x25F75001 and release 1.0 0x15F75001,
with versions 3, 2 and 1 and the same other fields. The manufacturer
field is a parameter of the top level, set at chip integration.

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

