.. ============================================================================
.. integration.rst : notes for the shader top level and its owners
.. ============================================================================

========================================
Transcendental slot: integration notes
========================================

1. Block
========

``sfu`` is one hard block, placed beside the vector register file of each
SIMD engine. It is delivered as the release of views in ``views/``
(section 7), made by ``make release-views`` from ``make handoff``. Its
ports, packets and protocols are given in the interface document, and its
floorplan, clocking and budgets in the implementation specification. The
block has six lanes, two grants a cycle and two write-back ports.

These notes describe release 1.1, an ECO on release 1.0 that changes the
block's behaviour in scan test and its IDCODE (section 9), release 2.0,
the 1.0 GHz speed grade laid out again in release 1.0's outline (section
10), release 3.0, release 1.1's logic laid out again in a die 20%
smaller (section 11), and release 3.1, release 3.0 laid out again with
spare cells and a version field that metal alone can change (section
12). Release 3.1.1 mends two faults of the reset logic on the cost-down
chip (section 13), and release 2.0.1 mends them on the chips in release
1.0's outline, where it takes the place of releases 1.1 and 2.0 (section
14). The ECO keeps
the outline, pins, supply grid and clock tree of release 1.0, and the
figures below are those of release 1.0's layout, run 24 (flow of commit
618b10f), unless a table names another run.

=====================  =====================================================
Item                   Value
=====================  =====================================================
die                    203.040 x 136.620 um (27,739 um2)
core                   200.880 x 134.460 um, 1.08 um margin on every side
macros                 twelve fakeram_256x64 in two rows along the north
                       edge, one column of two for each lane
routing layers         signals and clocks on M2 to M7
supply                 M8 and M9 mesh of VDD and VSS, pins on M9
workload power, TT     48.45 mW with 1.5 mW added to each table (estimate)
clk insertion delay    309.1 ps at SS, 238.4 ps at TT, 205.6 ps at FF
=====================  =====================================================

2. Pins and neighbours
======================

Every signal pin is on M4 (west edge) or M5 (north and south edges), and
the supply pins are M9 straps over the whole block. The pins are listed below by edge. Positions run from the die's
south-west corner, along the edge.

===========  =====  ==========================================  =====  ================
Edge         Layer  Pins                                        Count  Position (um)
===========  =====  ==========================================  =====  ================
west         M4     usage_mask                                  4      4.6 to 5.1
west         M4     clk                                         1      68.3
west         M4     op_data, op_valid, op_ready, rst_n          51     70.4 to 102.0
south        M5     wb_valid, wb_reg, wb_quad                   30     9.9 to 22.8
south        M5     rd_reg, rd_quad, rd_grant                   60     12.5 to 21.0
south        M5     rd_data (four 128-bit ports)                512    23.9 to 200.4
south        M5     wb_data (two 128-bit ports)                 256    24.5 to 200.5
north        M5     scan_en, tdi, tdo, tms, trst_n, tck         6      22.0 to 22.8
north        M5     scan_in                                     16     22.9 to 200.7
north        M5     scan_out                                    16     33.1 to 190.8
over block   M9     VDD, VSS straps                             2      -
===========  =====  ==========================================  =====  ================

The read ports and the write-back leave on the south edge. Word ``j`` of
every read port and of write-back port 0 lies under lane ``j``'s column
(160 bits a lane, for ``j`` = 0 to 3), and write-back port 1 lies under the
columns of lanes 4 and 5 in the middle of the edge, words 0 and 2 under
lane 4 and words 1 and 3 under lane 5. The columns run 0, 1, 4, 5, 2, 3
from west to east, so the register file should sit south of the block
with its port bits in that order. The grant, register and quad outputs
stand at the south edge's west end. The operation port, usage mask,
shader clock and reset enter on the west edge, from the sequencer. Scan
and TAP pins are on the north edge.

The port budgets are the specification's, counted from the mean clock
arrival at the block's registers, as listed below.

=====================================  =========================================
Ports                                  Budget at the block's pins
=====================================  =========================================
rd_data                                input delay 430 ps
op_valid, op_data, usage_mask          input delay 530 ps
wb_*, op_ready, rd_grant, rd_reg,      output delay 480 ps
rd_quad
scan_en, scan_in, scan_out             half the period of clk in the mode
tms, tdi, tdo                          half the period of tck
=====================================  =========================================

Every data port has a buffer of its own beside its pin, and every port was
timed with a BUFx4 driver and a 5 fF load.

3. Points for the owners of the neighbours
==========================================

3.1 Register file
-----------------

The block can take two read ports in one cycle. ``rd_grant`` then has two
bits set, and each granted port ``k`` carries its own source register and
quad on field ``k`` of ``rd_reg`` (bits 10k+9:10k) and ``rd_quad`` (bits
4k+3:4k). The two grants of one cycle may name different registers,
because the last quad of one instruction and quad 0 of the next can be
granted together. The fields of a port that is not granted carry no
meaning.

The block reads each granted port's data exactly ``RF_LATENCY`` = 2
cycles after the grant, and in that cycle only. The register file owner
must confirm this figure, since the block has no way to adjust it.

Results come back on two write-back ports, and the register file must be
able to take a quad write from each in one cycle. The two writes of one
cycle always name different quads, possibly of the same register. The
ports are listed below.

====  =================================================  ==========================
Port  Signals                                            Quad leaves
====  =================================================  ==========================
0     ``wb_valid[0]``, ``wb_reg[9:0]``,                  9 cycles after its grant
      ``wb_quad[3:0]``, ``wb_data[127:0]``               (lanes 0 to 3)
1     ``wb_valid[1]``, ``wb_reg[19:10]``,                10 cycles after its grant
      ``wb_quad[7:4]``, ``wb_data[255:128]``             (lanes 4 and 5)
====  =================================================  ==========================

Neither port can be held off.

3.2 Sequencer
-------------

A ``usage_mask`` bit must be set only for a port that a vector slot really
reads in that cycle. A held bundle that reports every port busy starves
the slot, which has no time-out. A result reaches write-back 9 or 10
cycles after its grant. With ``g`` the grant cycle of an instruction's
last quad, every quad of the instruction has left the block by the end of
cycle ``g + 10``, so a dependent bundle may read its register from cycle
``g + 11`` on.

Tables and mode registers are loaded by configuration packets on the
operation port, 1,024 table writes and one mode write in all. The stream
is generated with the tables (``tests/cases/config_packets.hex``) and
broadcasts every word to all six lanes. The tables must be loaded after
power-up and after every MBIST run. Scan test that keeps the rules of
section 5.2 leaves them loaded.

3.3 Clocks and resets
---------------------

``clk`` comes from the PLL at 937.5 MHz, and at 100 MHz in scan shift.
``tck`` is asynchronous to it. The block's clock tree is listed below,
from the project's clock check on the sign-off's parasitics (run 24), with
the mean arrival from the sign-off's clocks check.
The top's flops at the far end of the block's ports should be balanced to
the mean arrival, from which the port budgets count.

======================================  =========  =========  =========
Figure                                  SS         TT         FF
======================================  =========  =========  =========
clk insertion delay (latest pin)        309.1      238.4      205.6
clk mean arrival at the registers       272.8      212.0      179.8
clk skew                                24.9       20.8       23.9
======================================  =========  =========  =========

Times are in ps. Every cell of the clk tree is SLVT. The scan-out lockup
latches and the TDO register are clocked from early taps ahead of the
tree (implementation specification, section 8.2), so the chains can be
joined to chains on another branch of the chip's tree.

``clk`` must run while ``rst_n`` is low, for at least four cycles.
At power-up ``rst_n`` and ``trst_n`` must be low together over at least
three rising edges of ``clk`` (two for releases 1.0 to 3.1), which clears
the MBIST status. Either reset may be applied alone.

Releases 1.0 to 3.1 keep two faults of the reset logic, which releases
3.1.1 and 2.0.1 mend (sections 13 and 14). A top level that still holds
one of them avoids both as listed below.

==============================================  ==============================================
Fault in releases 1.0 to 3.1                    What avoids it
==============================================  ==============================================
A TAP reset with no rising edge of ``clk``      Give every TAP reset a rising edge of ``clk``
while ``trst_n`` is low, after a finished       while ``trst_n`` is low, as at power-up.
MBIST run, starts a whole March C- run at the
third edge after ``trst_n`` rises, which
overwrites every table.
``rst_n`` falling within about 100 ps of the    Load the tables again after every shader reset
edge that ends a table write's apply cycle      that can have met a table load.
changes the table's chip enable, write enable,
address and clock gate between edges, which
can write or garble a word, and can leave the
MBIST status's registers resolved apart.
==============================================  ==============================================

4. Supply
=========

The block is fed by bumps on a 50 um pitch, VDD and VSS alternating as on
a checkerboard, over its area: four columns by three rows, the first
(VDD) 25 um in from the core's lower-left corner, at 26.08, 26.08 um. Each
bump feeds the M9 straps of its net under its 16 um pad, 24 points on VDD
and 18 on VSS, and these points are the sources of the sign-off's drop
analysis. A top level with another bump pattern must repeat that
analysis. The block's figures are listed below (run 24, estimates, since
the tables have a typical view only).

==============================  ==========================
Figure                          Value
==============================  ==========================
workload power at TT            48.45 mW
static drop, VDD                0.93% (6.52 mV)
static drop, VSS                0.64% (4.45 mV)
limit per rail                  2.4% (3% at 1.25 times)
==============================  ==========================

At 1.25 times that power the block takes 1.16% of the 3% allowed
to a rail, which leaves the rest for the levels above it, because their
drops add.

5. Test
=======

5.1 Modes
---------

The test pins in each mode are listed below. The values of the TAP pins
in shift and capture are those that the project's netlist checks use,
which hold the TAP in Test-Logic-Reset.

=========  =========  =======  =====  ========  ======  =====  =====  =====
Mode       clk        scan_en  rst_n  op_valid  trst_n  tck    tms    tdi
=========  =========  =======  =====  ========  ======  =====  =====  =====
func       937.5 MHz  0        1      any       1       any    any    any
shift      100 MHz    1        1      any       0       0      1      0
capture    937.5 MHz  0        1      0         0       0      1      0
mbist      937.5 MHz  0        1      any       1       TAP    TAP    TAP
=========  =========  =======  =====  ========  ======  =====  =====  =====

5.2 Scan
--------

Every ``clk`` register except the two reset synchronizers is a scan flop
(SDFH, output QN only) on one of 16 chains from ``scan_in[i]`` to
``scan_out[i]``, of 347 or 348 flops. A chain inverts its data at every
flop, so ``sfu_scan_chains.txt`` gives each cell's inversions from
``scan_in`` and to ``scan_out``. Lockup latches (DLLx1, negative level)
stand where a chain crosses from one clock branch to another and before
every ``scan_out``. The ones before ``scan_out`` are clocked from the
early tap, so ``scan_out`` changes shortly after the falling edge of
``clk`` and holds until the next falling edge. While ``scan_en`` is high
every clock gate passes the clock, the tables' gates included.

No table is enabled while ``scan_en`` is high, so shifting neither reads
nor writes a table. In the launch and capture cycles the tables work as in
functional operation, and four control registers can write them within two
edges. Every load must therefore hold the intake's head and next valid
bits and the MBIST controller's busy and active registers at zero
(interface document, section 9.2, which names their cells). This holds for
the load shifted in during the last unload too, because the state it
leaves is live when ``scan_en`` falls for good, and a set active register
then accesses every table at the first edge, even with ``rst_n`` low.

A pattern is applied as below.

1. With ``scan_en`` high and ``clk`` at 100 MHz, shift 348 bits into every
   chain, each bit inverted as the chain file gives, with the four
   registers above at zero.
2. Drop ``scan_en`` while ``clk`` is low, hold ``op_valid`` low, and give a
   launch and a capture pulse of ``clk`` 1.0667 ns apart.
3. Raise ``scan_en`` while ``clk`` is low, and shift 348 bits out while the
   next pattern shifts in, strobing ``scan_out`` before each rising edge.

``scan_en`` is held by case analysis in every timing mode, so no mode
times its path to the scan enables and the table gates. The project's
report gives that delay at SS, which must be within 2.5 ns, a quarter of
the shift period, so that ``scan_en``, dropped while ``clk`` is low, has
settled before the launch edge. On release 1.1's layout it is at most
319.0 ps to a scan enable and 299.6 ps to a table gate (run 30).

Under these rules the tables keep their contents through scan test and
need no reload after it. A table read in the launch cycle still returns a
word of the loaded image, which the read data register takes in the
capture cycle, so the bits that depend on table read data must be masked
unless the test program models the table image.

5.3 TAP and MBIST
-----------------

The TAP follows IEEE 1149.1 (without a boundary-scan register), with a
4-bit instruction register, ``tdi`` and ``tms`` sampled on the rising edge
of ``tck`` and ``tdo`` changing on the falling edge. Its instructions are
listed below, and in ``sfu_tap.txt``.

=========  ========  =======  ===============================================
Code       Name      Length   Data register
=========  ========  =======  ===============================================
0010       IDCODE    32       0x25F75001, selected after reset
1000       MBIST     16       MBIST request and status
1111       BYPASS    1        every other code too
=========  ========  =======  ===============================================

MBIST runs through the TAP: select the MBIST instruction, shift a 1 into
bit 0 of its 16-bit register and update, then poll until ``pending``
(bit 0) and ``busy`` (bit 1) are clear. ``done`` (bit 2) then reads 1,
``aborted`` (bit 3) 0, and ``fail`` (bits 4 to 15) names any failing
table, bit ``m + 4`` for table A of lane ``m/2`` when ``m`` is even and
table B of lane ``(m-1)/2`` when it is odd (interface document, section
9.4). A run tests all twelve tables in parallel with March C- at the
functional clock, in 2,560 cycles of ``clk`` and a few more to fill and
empty its pipeline, after the slot has drained, so about 2.8 us at
937.5 MHz. ``op_ready`` is low throughout, and the tables must be loaded
again afterwards.

5.4 Coverage
------------

No ATPG patterns are part of the release. The stuck-at coverage that
random scan patterns give is estimated in the scan test coverage
document: 85.9% of pin faults with the chain test, 76.8% in capture alone
(95% intervals 84.8 to 86.9% and 75.5 to 78.1%, 4,000 sampled faults of
the final netlist of run 24, method of run 20). A table bypass would add
about 3%. The estimate is release 1.0's, with no register held in the
loads, and does not model the four registers that release 1.1 holds at
zero. The test engineer's ATPG run on the final netlist sets the figure,
with the tables as black boxes and those registers constrained.

6. Timing views
===============

The models cover the func and shift modes at SS, TT and FF. Their arcs
leave out the 5% on-chip derate, which the top level must apply to the
block as to its own cells, and they need propagated clocks at the top.
The capture and MBIST modes have no models. Their paths end inside the
block or at the scan and TAP pins, and the resolved SDC of each mode
gives their context. Section 7 gives the release, how a top reads the
models, and how they compare with the block's own timing.

7. Views at a top level
=======================

7.1 Release
-----------

The views that a top level reads are committed in ``views/`` and are
regenerated by ``make release-views``, which runs ``make handoff`` on the
layout in the build and copies its views. The GDS, the netlist and the
SPEF are not committed. The manifest names them with their sizes and
SHA-256 checksums, and names the layout database they come from. Every
sign-off run compares the release with the views just built (check
``rebuilt``), so a release that no longer matches the layout fails the
sign-off. ``make handoff`` run twice on one layout gives the same files,
byte for byte. The release holds the files below.

==============================  ================================================
File                            Content
==============================  ================================================
``sfu.lef``                     abstract, signal pins on M4 and M5, supply on M9
``sfu_func_SS.lib``,            timing model of the func mode at SS, TT and FF
``_TT``, ``_FF``
``sfu_shift_SS.lib``,           timing model of the shift mode at SS, TT and FF
``_TT``, ``_FF``
``sfu_func.sdc``,               constraints of each mode, resolved on the layout
``sfu_shift.sdc``,
``sfu_capture.sdc``,
``sfu_mbist.sdc``
``sfu_scan_chains.txt``         cells of each chain in shift order, inversions
``sfu_tap.txt``                 TAP instructions and MBIST register
``MANIFEST.txt``                size and checksum of every view, GDS, netlist
                                and SPEF included
==============================  ================================================

7.2 Timing models
-----------------

Each model was written in a session with one corner loaded, from the
mode's resolved constraints without the port drivers, and with the
parasitics of the hand-off. The func models serve the top's paths to and
from the block. The shift models serve the chain concatenation, which is
timed against the early-clocked scan-out latches at 100 MHz. A top level
must read them as follows.

- Clocks must be propagated up to the block's ``clk`` and ``tck`` pins.
  With an ideal clock the timer shifts the model's checks and arcs by its
  clock tree paths. At SS the stand-in top of section 7.3 then read
  rd_data setup 93.5 ps worse (a miss of 50 ps) and its hold 306 ps
  better, and the outputs the other way round.
- The arcs carry no on-chip derate, so the top applies its 5% to the block
  as to its own cells. The setup, hold, pulse width and minimum period
  values already include the block's own 5% and must not be derated again.
  The SS model written without the derates had the same arcs and setup
  values about 21 ps lower.
- Clock uncertainty is left to the top, except in the minimum period,
  which includes the 32 ps of setup uncertainty.
- The arcs count from the clock pins and are indexed by the slew there.
  The block's own timing assumes a BUFx4 at each clock pin, and the mean
  arrivals in the model headers are measured with it.
- ``scan_en`` is held in every mode, so it has no timed path, neither in
  the sign-off nor in the models. Its delay to the scan enables and the
  tables' chip-enable gates is the project's own figure (section 5.2).

The mean clock arrival at the registers, from which the port budgets
count, is given below for the layout of run 24.

=====  ==========================  =====================================
Clock  Model header, SS and FF     Block with the sign-off's parasitics
=====  ==========================  =====================================
clk    274.2 ps, 180.4 ps          272.8 ps, 179.8 ps
tck    180.7 ps, 106.1 ps          176.5 ps, 103.7 ps
=====  ==========================  =====================================

The headers are measured on the hand-off's own extraction, over the
rising-edge flops only. The sign-off's mean also counts the TDO register
on its early tap, which lowers the tck figure by about 3 ps.

7.3 Stand-in top
----------------

``make views-at-top`` places the block's abstract and timing model in a
stand-in top and times it at SS and FF, one corner a session. A stand-in
register-file or sequencer flop drives each input through a BUFx4, and a
stand-in flop captures each output behind a 5 fF load. The budgets of
the specification are applied at these flops: a launch flop's
clock-to-output is the input budget and its driver adds only its slew,
and a capture flop's setup time is the output budget. Both early budgets
are 0, and the clock uncertainty is the block's (32 ps setup, 8 ps hold).
The stand-in flops are clocked in two frames:

- in the reference frame, at the early and late arrival of the register
  that the block's budgets count from, which leaves the views' own error;
- in the mean frame, on a tree of the block's mean insertion derated by
  5% (259.2 to 286.4 ps for clk at SS, 170.8 to 188.8 ps at FF), as a top
  level would see them.

The block's own figure for each group comes from the final netlist with
the sign-off's parasitics and the mode's constraints, one corner a
session. The worst slack of each port group in the func mode is listed
below for the layout of run 24 and the views of its release. In the
shift mode every setup figure lies 4.6 ns or more above zero, apart from
scan_out and tdo, and every figure of those two and every hold figure
equals the func mode's, apart from scan_out hold (4.88 ns at SS). The
differences between block, views and top are the same as in the func
mode.

=====================  ======  =======  =======  =======  =======  =======  =======
Ports                  Check   Block    Views    Top      Block    Views    Top
                               SS       SS       SS       FF       FF       FF
=====================  ======  =======  =======  =======  =======  =======  =======
rd_data                setup   41.0     39.3     47.3     315.2    314.3    319.0
rd_data                hold    52.4     51.9     59.9     13.4     14.3     19.0
op_valid, op_data,     setup   110.1    104.0    112.0    293.2    290.2    294.9
usage_mask
op_valid, op_data,     hold    66.2     63.4     71.4     21.2     20.0     24.7
usage_mask
wb_*, op_ready,        setup   147.6    138.8    103.5    325.7    320.6    297.9
rd_grant, rd_reg,
rd_quad
wb_*, op_ready,        hold    110.6    114.5    79.1     51.7     53.3     30.6
rd_grant, rd_reg,
rd_quad
scan_in                setup   198.8    195.5    203.5    356.9    356.0    360.7
scan_in                hold    50.2     46.9     55.0     19.4     17.7     22.4
scan_out               setup   75.1     73.8     38.5     37.1     36.3     13.6
scan_out               hold    417.3    417.7    382.4    455.1    455.5    432.8
tms, tdi               setup   9735.0   9733.5   9738.9   9853.7   9852.9   9855.7
tms, tdi               hold    36.4     35.0     34.7     9.2      8.6      8.2
tdo                    setup   59.8     59.1     36.0     25.2     24.8     11.6
tdo                    hold    9908.0   9908.4   9891.1   9939.0   9939.3   9929.3
=====================  ======  =======  =======  =======  =======  =======  =======

Slack is in ps. "Views" is the stand-in top in the reference frame and
"Top" in the mean frame. No worst path of a group starts or ends at a
table, so these figures do not rest on the tables' typical-only view.

7.4 Differences and margins
---------------------------

The differences and their causes are listed below. They hold for every
group at both corners unless the table names one.

==========================  ========================  ==================================
Cause                       Difference                Effect at the top
==========================  ========================  ==================================
Views' own error on setup   -0.4 to -8.8 ps, wb_*     pessimistic, no margin needed
                            -8.8 (SS) and -5.1 (FF)
Views' own error on hold    -3.3 to +3.9 ps, wb_*     the top keeps 4 ps of hold margin
                            +3.9 (SS) and +1.6 (FF)   at every port of the block
Output budgets              -35.3 ps (SS), -22.7 ps   shown by the top's own timing,
                            (FF), tdo -17.3 to        not by the block's sign-off
                            -23.1 (SS), -10.0 to
                            -13.2 (FF)
Input budgets               +8.0 ps (SS), +4.7 ps     the top gains this
                            (FF), tms and tdi -0.4
                            to +5.4
==========================  ========================  ==================================

The figures are those of run 24's layout and release. On run 18's layout
(run 21) each difference came within 1.5 ps of these.

The views' setup error is mostly the hand-off's extraction. In run 21,
timed with the hand-off's SPEF instead of the sign-off's parasitics,
the block's setup slack at SS fell by 4.4 ps for the write-back group,
5.3 ps for rd_data, 5.6 ps for the sequencer group and 10.3 ps for
scan_in, and its mean arrival rose by 1.5 ps. The rest comes from the models' tables and
from the 1 to 1.5 ps that the block's timing counts for the port driver.

The budget differences come from the block's own timing, not from the
views. The block counts every budget from one register's arrival, early
for hold and late for setup (251.1 and 294.5 ps for clk at SS). For
inputs this spread is wider than a derated tree of the mean depth, so the
top gains. For outputs it is taken in the block's favour, while a capture
flop at the top takes its early arrival for setup and its late arrival
for hold, so every output loses the spread on both checks. The top
therefore sees tdo at FF with +11.6 ps of setup slack where the block's
sign-off reports +25.2 ps, and scan_out at FF with +13.6 ps where the
block's own timing reads +37.1 ps. These margins shrink one for one as the top's capture
flops are clocked earlier than the block's mean arrival.

8. What the top level must cover
================================

The points below are left to the top level.

- The 5% on-chip derate on the block's arcs, and propagated clocks up to
  the block's ``clk`` and ``tck`` pins (section 7.2).
- Output margins. The block's sign-off counts each output budget from the
  late arrival of a reference register, and a capture flop at the top
  takes its early arrival, so every output loses the tree's derated
  spread at the top (section 7.4). tdo and scan_out then keep 11.6 and
  13.6 ps of setup at FF, which shrinks one for one as the top's capture flops
  are clocked earlier than the block's mean arrival.
- 4 ps of hold margin at every port of the block, for the views' own
  error.
- The tables' typical-only timing view. Paths through the tables are
  derated by 10% at SS and FF inside the block, and the power and drop
  figures are estimates.
- DRC. The sign-off's deck checks a sample of the die's 294 windows a
  run. Ten draws on the final layout checked 187 of the 294 windows, and
  the 107 that no draw checked, 94 of them in the band of the tables, are
  listed in the record of run 25.
  The tables have no layout in the kit and are boxes from their LEF, and
  LVS traces metal only, so the top's deck must check the merged layout.
- Test. The coverage of section 5.4 is an estimate. Every scan load must
  hold the four registers of section 5.2 at zero, ``op_valid`` must stay
  low through launch and capture, and table read data must be masked
  unless the test program models the table image. The tables are loaded
  again after MBIST.
- The bump pattern of section 4, or a new drop analysis with the top's.

9. Changes from release 1.0
===========================

Release 1.1 is an ECO on release 1.0's routed layout. Functional
operation, MBIST, the ports, their protocols and their budgets do not
change. The changes that reach a top level are listed below.

==============================  ========================  ==============================
Item                            Release 1.0               Release 1.1
==============================  ========================  ==============================
IDCODE                          0x15F75001                0x25F75001 (version 2)
tables in scan shift            enabled from the chains'  never enabled, clocks still
                                contents, may be written  running
scan loads                      any state                 four registers at zero in
                                                          every load, the last one
                                                          included (section 5.2)
op_valid in launch and capture  any                       low
tables after scan test          reloaded, read data       kept, read data masked unless
                                masked                    the image is modelled
netlist                         layout of run 24          release 1.0's cells in place,
                                                          with added gates
pins and LEF                    release 1.0               unchanged
scan chain file                 release 1.0               same registers and lockup
                                                          latches in the same order
timing models and SDC           layout of run 24          regenerated on the ECO's
                                                          layout
GDS, netlist and SPEF           layout of run 24          rebuilt, new checksums in the
                                                          manifest
==============================  ========================  ==============================

The ECO adds 30 cells, against a limit of 60, and moves, removes or
resizes none (run 30). Eighteen two-input AND gates
stand ahead of the cells that drive the tables' chip-enable nets, each fed
by one of twelve inverters of ``scan_en``, and the IDCODE bits 28 and 29
take their new values by rewired inputs of two existing cells. The net
into each table's enable pin keeps its wire, and the ECO's wires stay
within release 1.0's abstract, so the abstract of release 1.0 is that of
release 1.1 (implementation specification, section 12.2).

The clock tree, outline, pins and supply grid are those of release 1.0,
and the figures of sections 1, 3.3, 4 and 7 are release 1.0's, which
release 1.1's sign-off and own checks repeated (run 30). Its figures are
listed below.

==============================  ======================  ======================
Figure                          Release 1.0 (run 24)    Release 1.1 (run 30)
==============================  ======================  ======================
worst setup, every mode         +25.2 ps (tdo, FF)      +25.2 ps (tdo, FF)
worst hold, every mode          +9.2 ps (tdi, FF)       +9.2 ps (tdi, FF)
workload power at TT            48.45 mW (estimate)     48.45 mW (estimate)
static drop, worst rail         0.93% (estimate)        0.93% (estimate)
clk insertion at SS, skew       309.1 ps, 24.9 ps       309.1 ps, 24.9 ps
``scan_en`` to a scan enable    314.9 ps                319.0 ps
at SS, worst
least setup of a table's        +139.5 ps               +121.7 ps
chip enable at SS
==============================  ======================  ======================

10. Release 2.0 at 1.0 GHz
==========================

Release 2.0 is the 1.0 GHz speed grade: release 1.1's logic laid out
again for a 1000 ps period in release 1.0's outline, with the same pins,
pin order, table places, power grid and bumps, so that the engine's
floorplan takes it unchanged. Its views are in ``views/release_2.0``, and
its figures are those of run 38.

10.1 What changes for a top level
---------------------------------

The changes that reach a top level are listed below.

==============================  ============================  ==============================
Item                            Release 1.1                   Release 2.0
==============================  ============================  ==============================
``clk`` in func, capture and    937.5 MHz (1066.67 ps)        1.0 GHz (1000 ps)
mbist
``clk`` in shift, ``tck``       100 MHz, 50 MHz               unchanged
port budgets                    430, 530 and 480 ps, half     unchanged, in ps
                                the period at scan and TAP
                                pins
IDCODE                          0x25F75001                    0x35F75001 (version 3)
die, pins, pin order, supply    release 1.0's                 unchanged (frozen check)
pins and bumps
LEF                             release 1.0's                 release 2.0's: same pins and
                                                              outline, its own obstructions
scan chains                     release 1.0's order           its own order and lockups,
                                                              347 and 348 cells
test rules of section 5.2       four registers at zero,       unchanged, at the positions of
                                ``op_valid`` low              release 2.0's chain file
timing models, SDC              937.5 MHz                     1.0 GHz
GDS, netlist, SPEF              release 1.1's                 new, checksums in the manifest
==============================  ============================  ==============================

A tester and the chip's boot code tell the releases apart by the IDCODE.
Patterns of release 1.1 must not be loaded into release 2.0: the four
registers that every load holds at zero sit at other places of its chains.

The clock figures at the block's registers are listed below, from the
project's clock check on the sign-off's parasitics.

============  ===============  ===========  ===========
Corner        Mean arrival     Insertion    Skew
============  ===============  ===========  ===========
SS            268.6 ps         313.8 ps     39.1 ps
TT            208.8 ps         239.9 ps     22.6 ps
FF            177.2 ps         202.1 ps     18.4 ps
============  ===============  ===========  ===========

The workload power at TT is 50.82 mW, against 48.45 mW for release 1.1,
with 1.5 mW added to each table, and the static drop 0.97% on the worst
rail. Both rest on the tables' typical view and are estimates. The bumps
and grid are release 1.0's (section 4).

10.2 Views at a stand-in top
----------------------------

``make speed-views-at-top`` times release 2.0's views in the stand-in top
of section 7.3, with the 1.0 GHz mode files. The worst slack of each port
group in the func mode is listed below in ps. In the shift mode the
figures equal these but for the setup of the paths that shift relaxes.

=====================  ======  =======  =======  =======  =======  =======  =======
Ports                  Check   Block    Views    Top      Block    Views    Top
                               SS       SS       SS       FF       FF       FF
=====================  ======  =======  =======  =======  =======  =======  =======
rd_data                setup   54.2     53.3     61.3     271.6    271.5    276.6
rd_data                hold    62.2     56.6     64.4     19.5     17.9     23.0
op_valid, op_data,     setup   81.1     75.2     83.2     243.1    239.8    244.9
usage_mask
op_valid, op_data,     hold    68.6     66.2     74.1     21.0     19.4     24.5
usage_mask
wb_*, op_ready,        setup   111.4    103.4    68.6     286.1    282.2    259.4
rd_grant, rd_reg,
rd_quad
wb_*, op_ready,        hold    99.4     101.5    66.7     49.7     50.6     27.8
rd_grant, rd_reg,
rd_quad
scan_in                setup   116.1    118.2    126.1    300.5    301.0    306.1
scan_in                hold    52.6     52.7     60.6     21.0     19.3     24.3
scan_out               setup   76.8     76.6     41.8     38.8     38.5     15.8
scan_out               hold    381.6    381.7    347.0    420.9    420.9    398.2
tms, tdi               setup   9713.2   9711.5   9717.3   9839.1   9837.6   9840.7
tms, tdi               hold    32.9     26.7     26.2     10.2     7.3      6.8
tdo                    setup   69.1     68.3     44.0     30.6     30.2     16.3
tdo                    hold    9899.7   9900.2   9882.2   9934.2   9934.5   9924.2
=====================  ======  =======  =======  =======  =======  =======  =======

The differences have the causes of section 7.4. Outputs lose the spread
of the block's reference register at a top, 34.8 ps at SS and 22.8 ps at
FF (tdo 24.3 and 13.9 ps), so at a top whose capture flops sit at the
block's mean arrival the write-back group keeps 68.6 ps of setup at SS,
``scan_out`` 15.8 ps and ``tdo`` 16.3 ps at FF. Inputs gain 8.0 ps at SS
and 5.1 ps at FF. The views' own hold error reaches -6.2 ps at SS for
``tms`` and ``tdi`` and -5.6 ps for ``rd_data``, so the top keeps 7 ps of
hold margin at every input of the block. ``tdi`` into the TAP at FF is
the block's thinnest hold, +6.8 ps at the top and +9.6 ps in the block's
sign-off.

11. Release 3.0, the compact derivative
=======================================

Release 3.0 is the block of the chip's cost-down derivative, release 1.1's
logic at 937.5 MHz laid out again in a die 20% smaller. Its function,
latencies, cycle counts, ports, protocols and port budgets are release
1.1's. The notes of sections 3.1 and 3.2 on the register file and the
sequencer hold as they stand, as do the clock and reset rules of section
3.3 and the test modes and rules of section 5. The views are in
``views/release_3.0``, made by ``make compact-release-views`` from the
final layout of run 41. Run 42 is release 3.0's first sign-off, which
passed every check but the sign-off record, and run 43 signed it off with
its figures recorded (SIGNOFF PASS).

11.1 What changes for a top level
---------------------------------

The changes that reach a top level are listed below. Release 1.1 has the
outline, pins and bumps of release 1.0.

==============================  ============================  ================================
Item                            Release 1.1                   Release 3.0
==============================  ============================  ================================
die, the abstract's SIZE        203.040 x 136.620 um,         181.872 x 121.500 um,
                                27,739 um2                    22,097 um2
core, 1.08 um margin            200.880 x 134.460 um          179.712 x 119.340 um
pins                            release 1.0's                 same edges, layers and order,
                                                              new coordinates (section 11.2)
bumps over the block            four columns by three rows    four columns by two rows, new
                                                              offset (section 11.3)
IDCODE                          0x25F75001                    0x45F75001 (version 4)
scan chains                     release 1.0's order           own order and lockups, same
                                                              lengths (section 11.5)
``clk`` arrival at registers    section 3.3                   earlier (section 11.4)
timing models, SDC              release 1.1's layout          release 3.0's layout, same
                                                              clocks and budgets
GDS, netlist, SPEF              release 1.1's                 new, checksums in the manifest
==============================  ============================  ================================

The die and core are those of run 42. The tables keep their two rows
along the north edge and the lanes' column order of section 2, in
columns of 27.216 um from x = 17.152 um (release 1.0: 29.808 um from x =
22.768 um), run 41.

11.2 Pins
---------

Every port stays on release 1.0's edge and layer, M4 on the west edge
and M5 on the south and north edges, and in release 1.0's order along
that edge, so the engine's wiring keeps its topology and only the pin
coordinates change. Run 42's frozen check found no change of edge or
order against release 1.0's final layout. Every pin of
``views/release_3.0/sfu.lef`` lies on its edge of the 181.872 x 121.500
um outline, with centres at least 0.144 um apart and 2.1 um or more from
the die's corners. The supply pins remain M9 straps over the block.

The span of each group's pin centres is listed below, read from the two
abstracts, in um from the die's south-west corner along the edge.

=====  =====  ====================================  =====  ==================  ==================
Edge   Layer  Pins                                  Count  Release 1.0         Release 3.0
=====  =====  ====================================  =====  ==================  ==================
west   M4     usage_mask                            4      4.620 to 5.052      4.620 to 5.052
west   M4     clk                                   1      68.316              60.732
west   M4     op_data, op_valid, op_ready, rst_n    51     70.428 to 101.964   62.844 to 90.876
south  M5     wb_valid, wb_reg, wb_quad             30     9.948 to 22.764     4.332 to 17.148
south  M5     rd_reg, rd_quad, rd_grant             60     12.540 to 21.036    6.924 to 15.420
south  M5     rd_data (four 128-bit ports)          512    23.868 to 200.364   18.156 to 179.292
south  M5     wb_data (two 128-bit ports)           256    24.540 to 200.508   18.780 to 179.436
north  M5     scan_en, tdi, tdo, tms, trst_n, tck   6      22.044 to 22.764    16.428 to 17.148
north  M5     scan_in                               16     22.908 to 200.748   17.292 to 179.676
north  M5     scan_out                              16     33.132 to 190.812   26.604 to 170.604
=====  =====  ====================================  =====  ==================  ==================

``clk`` stays at the middle of the west edge, on the nearest M4 track.
The read and write-back words keep the lanes of section 2, and each
lane's pins stay within its column, as listed below.

==============  =====  ====================  ====================
Column          Pins   Release 1.0 (um)      Release 3.0 (um)
==============  =====  ====================  ====================
lane 0          160    23.868 to 51.468      18.156 to 43.356
lane 1          160    53.676 to 81.276      45.372 to 70.572
lane 4          64     83.580 to 110.988     72.684 to 97.692
lane 5          64     113.388 to 140.796    99.900 to 124.908
lane 2          160    143.100 to 170.700    127.020 to 152.220
lane 3          160    172.908 to 200.508    154.236 to 179.436
==============  =====  ====================  ====================

11.3 Bumps and supply
---------------------

The supply grid is an M8 and M9 mesh as in release 1.0, laid out again
under the bumps, and the chip's 50 um bump array still feeds it, VDD and
VSS alternating. Over the smaller core the array has four columns by two
rows, centred on the core, with four bumps of each net. The top level must
place the block so that its first bump centre, column 0 and row 0, falls
on a VDD bump of the chip's array. That centre lies at x = 15.936 um, y =
35.750 um in the block's die coordinates (release 1.0: 26.080, 26.080 um),
so the block's origin stands 15.936 um west and 35.750 um south of that
bump. VDD is where column plus row is even. The eight centres are listed
below, from the bump report of run 41.

======  ===  ==========  ==========  =====
Column  Row  x (um)      y (um)      Net
======  ===  ==========  ==========  =====
0       0    15.936      35.750      VDD
0       1    15.936      85.750      VSS
1       0    65.936      35.750      VSS
1       1    65.936      85.750      VDD
2       0    115.936     35.750      VDD
2       1    115.936     85.750      VSS
3       0    165.936     35.750      VSS
3       1    165.936     85.750      VDD
======  ===  ==========  ==========  =====

The sign-off's drop analysis takes as sources the M9 straps of each net
under each bump's 16 um pad, 16 points on VDD and 12 on VSS. A top level
with another bump pattern or offset must repeat that analysis. The
block's figures are listed below (run 42, at TT on the workload run,
with 1.5 mW added to each table). Both are estimates, since the tables
have a typical view only.

==============================  ==================================================
Figure                          Value
==============================  ==================================================
workload power at TT            48.18 mW
static drop, VDD                1.17% (8.16 mV), worst at ``clock_early_repeater``
                                (100.872, 119.610 um)
static drop, VSS                0.94% (6.55 mV), worst at
                                ``clkbuf_leaf_8_clock_tap_net_west`` (7.776,
                                8.100 um)
==============================  ==================================================

The worst VDD point lies near the middle of the north edge, in the table A
row and about 34 um north of the upper bump row. Both rails stay under the
2.4% limit of section 4. Scaled linearly to 1.25 times the power, the VDD
drop reaches about 1.46% of the 3% allowed.

11.4 Clocks and timing
----------------------

The clocks, modes and port budgets are release 1.1's (sections 2, 3.3 and
5.1). ``views/release_3.0`` holds the files of section 7.1 for release
3.0's layout: the abstract, the func and shift models at SS, TT and FF,
the resolved SDC of each mode, the chain file, the TAP table and the
manifest. The models are read as section 7.2 gives.

The clock figures at the block's registers are listed below. The mean
arrivals come from the sign-off's clocks check (run 43), the insertion
delay at the latest pin and the skew of ``clk`` from the project's clock
check on the final layout with the sign-off's parasitics (run 43).

======  ============  ============  =============  ==========
Corner  clk mean      tck mean      clk insertion  clk skew
======  ============  ============  =============  ==========
SS      262.2         181.3         300.6          27.7
TT      203.9         134.6         230.7          18.4
FF      173.1         107.4         196.5          17.9
======  ============  ============  =============  ==========

Times are in ps. The mean arrival of ``clk`` is 6.7 to 10.6 ps earlier
than release 1.1's, so a top whose flops at the far end of the block's
ports are balanced to release 1.1's arrival must move them to these
figures, from which the port budgets count. Run 43 signed off every mode
at SS and FF with at least +29.2 ps of setup (``tdo`` at FF) and +9.7 ps
of hold (a chain link in lane 4 at FF).

11.5 Test
---------

Release 3.0 was placed and its chains stitched again, so they hold the
registers in another order, with lockup latches of their own. The 16
chains keep release 1.0's lengths, as listed below from
``views/release_3.0/sfu_scan_chains.txt``, 5,557 flops and 231 lockup
latches in all.

==============  ==============
Chains          Flops each
==============  ==============
0 to 4          348
5 to 15         347
==============  ==============

A tester and the chip's boot code tell release 3.0 apart by its IDCODE.
Patterns of releases 1.0, 1.1 and 2.0 do not apply, because their bits
would reach other registers. The rules of release 1.1 and 2.0 stand.
Every load holds the four registers of section 5.2 at zero, the one
shifted in during the last unload included, and ``op_valid`` stays low
through launch and capture. The four registers stand at the places below
in release 3.0's chains, counted from ``scan_in``.

==================================  =====  ========
Register                            Chain  Position
==================================  =====  ========
``u_intake.head_valid``             1      16
``u_intake.next_valid``             1      18
``u_mbist.mbist_active_reg``        4      40
``u_mbist.busy_reg``                5      315
==================================  =====  ========

The TAP instructions and the MBIST register are those of section 5.3, and
``views/release_3.0/sfu_tap.txt`` differs from release 2.0's table only
in the IDCODE. The coverage estimate of section 5.4 was not repeated on
release 3.0's netlist.

11.6 Views at a stand-in top
----------------------------

``make compact-views-at-top`` times release 3.0's views in the stand-in
top of section 7.3 at 937.5 MHz on the parasitics of run 43, and compares
them with the block's own timing. The figures are listed below.

===================================  ==========  ==========
Figure                               SS          FF
===================================  ==========  ==========
loss of every output at a top        34.5 ps     21.7 ps
write-back setup left at the top     113.5 ps    -
``scan_out`` setup left at the top   -           13.5 ps
``tdo`` setup left at the top        -           15.0 ps
gain of every input at a top         8.3 ps      4.3 ps
worst hold error of the views        8.0 ps      -
===================================  ==========  ==========

The outputs lose the spread between the block's late reference arrival
and a top's early capture, as for release 2.0 (34.8 and 22.8 ps). The
views' hold error is at most 8.0 ps (``tms`` and ``tdi`` at SS), so a top
keeps 8 ps of hold margin at every input of release 3.0, where release
2.0 asked for 7. The thinnest hold at the top is ``tdi`` at FF, 13.1 ps
against 17.6 ps in the block.

12. Release 3.1, spare cells and a metal-programmable revision
==============================================================

Release 3.1 is release 3.0 laid out again in the same outline, with
groups of spare cells in every standard-cell region and an IDCODE version
field that a change of metal alone can set. It takes release 3.0's place
on the cost-down chip, so that a logic fault found after the base masks
are made can be mended by metal and via shapes, and a tester can read
which revision it holds. Its function, latencies, cycle counts, ports,
protocols and port budgets are release 3.0's. The notes of sections 3.1
to 3.3 and the test modes and rules of section 5 hold as they stand. The
views are in ``views/release_3.1``, made by ``make spares-release-views``
from ``make spares-handoff``.

The places and kinds of the spare cells in this section come from the
spare report of the layout (``build/sfu_spares/reports/spares.txt``), the
final DEF (``build/sfu_spares/final/sfu_final.def``) and the spare check
on it (``make spares-check``, output in
``build/sfu_spares/spare_check/check_sfu_final.log``).

12.1 What changes for a top level
---------------------------------

The changes that reach a top level are listed below.

==============================  ============================  ================================
Item                            Release 3.0                   Release 3.1
==============================  ============================  ================================
IDCODE                          0x45F75001 (version 4)        0x55F75001 (version 5), the
                                                              version from revision cells
                                                              (section 12.5)
scan chains                     347 and 348 registers,        354 and 355 registers, 110 of
                                231 lockup latches            them spare flip-flops, 219
                                                              lockup latches (section 12.6)
the abstract's obstructions     release 3.0's layout          release 3.1's layout
timing models, SDC              release 3.0's layout          release 3.1's layout, same
                                                              clocks, modes and budgets
standard cells                  release 3.0's                 743 spare cells added,
                                                              101.54 um2 (section 12.3)
GDS, netlist, SPEF              release 3.0's                 new, checksums in the manifest
==============================  ============================  ================================

The two abstracts, ``views/release_3.0/sfu.lef`` and
``views/release_3.1/sfu.lef``, are equal line for line from the header
to the last pin, the SIZE statement and every PIN included, and differ in
their OBS sections only. There the rectangles on M1, M8 and M9 are the
same, and those on M2 to M7 and on the threshold-voltage layers follow
release 3.1's cells and routes, so a top level must read release 3.1's
abstract.

The timing models were written on release 3.1's layout and are read as
section 7.2 gives. The resolved SDC of each mode differs from release
3.0's in two lines, which name the registers whose arrival the port
budgets count from (``gen_pair.u_pair_writeback.gen_stage[4].tag[6]``
for ``clk`` and ``u_tap.dr_shift[2]`` for ``tck``, in place of
``gen_lane[2].u_lane.zeros3[4]`` and ``u_tap.dr_shift[9]``). The TAP table,
``views/release_3.1/sfu_tap.txt``, differs from release 3.0's only in
its paragraph on the IDCODE, which gives version 5 and the revision
cells.

12.2 What stays
---------------

The items below are release 3.0's, and a top level built for release 3.0
takes release 3.1 in the same place.

==================================  ================================================
Item                                Release 3.1
==================================  ================================================
die, the abstract's SIZE            181.872 x 121.500 um, 22,097 um2
every pin's shape, layer and place  release 3.0's (section 11.2)
bump array and offset               four columns by two rows, first VDD bump at
                                    15.936, 35.750 um (section 11.3)
power grid and feed points          release 3.0's
clocks, modes and port budgets      release 3.0's (sections 2, 3.3 and 5.1)
TAP instructions, MBIST register    section 5.3, with the IDCODE of section 12.5
==================================  ================================================

The sign-off's frozen check (``signoff/sfu_spares.toml``) holds the ports,
pins, pin order and outline of release 3.1's final DEF equal to release
3.0's final DEF, because the chip's wiring reaches the block's pins where
release 3.0 has them. The bump report of the layout
(``build/sfu_spares/reports/bumps.txt``) lists the eight centres of
section 11.3 unchanged, and the sign-off's drop analysis takes release
3.0's feed points (``signoff/sfu_compact_bumps.toml``).

12.3 Spare groups
-----------------

A spare group holds two flip-flops, ten logic gates and the tie cells
that hold their inputs. Every data and enable input is on the group's
tie-low cell, and every output is open but those of the flip-flops of
``clk``, which feed the chains. A group of
``clk`` has the design's scan flip-flop, stitched into the chains and
clocked from an ungated leaf of the ``clk`` tree. A group of ``tck`` has
the TAP's own flip-flop, whose asynchronous set and reset are held
inactive by the group's tie-high cell, and stays off the chains. Every
spare cell is fixed. The gates and tie cells are marked so that no later
step removes or resizes them, and the flip-flops were left free while the
clock tree was built and fixed after it. The tie-low net of a group is
named ``spare_clk_NN_low`` or ``spare_tck_NN_low``, and the tie-high net
of a ``tck`` group ``spare_tck_NN_high``.

The cells of a group are listed below. Each instance is named by the
group's name and the suffix, so group 7 of ``clk`` holds
``spare_clk_07_dff0`` to ``spare_clk_07_tielo``, and group 0 of ``tck``
``spare_tck_00_dff0`` to ``spare_tck_00_tiehi``.

=====================  ============  ============  ============
Suffix                 clk group     tck group     Row
=====================  ============  ============  ============
``dff0``, ``dff1``     SDFHx1        DFFASRHQNx1   lower, upper
``inv0``, ``inv1``     INVx1         INVx1         lower, upper
``nand0``, ``nand1``   NAND2x1       NAND2x1       lower, upper
``nor0``, ``nor1``     NOR2x1        NOR2x1        lower, upper
``aoi0``               AOI22x1       AOI22x1       lower
``xor0``               XOR2x1        XOR2x1        lower
``oai0``               OAI22x1       OAI22x1       upper
``buf0``               BUFx4         BUFx4         upper
``tielo``              TIELOx1       TIELOx1       upper
``tiehi``              none          TIEHIx1       lower
=====================  ============  ============  ============

A group takes two abutting rows, each row's cells in the order of the
table from the west. A ``clk`` group is 3.348 x 0.540 um and a ``tck``
group 3.564 x 0.540 um, with ``dff0`` at the group's lower-left corner
(final DEF). The flip-flops and tie cells are LVT. The gates are SLVT in the ``clk``
groups of the lane channels and south strips, where a fix lands in a
datapath cone, and LVT in the west band and in both ``tck`` groups.

The groups are listed below by region, from the spare check on the final
layout.

==========================  ======  ======  =====  =====  =====  ===============
Region                      clk     tck     Cells  Flops  Gates  Gate threshold
                            groups  groups                       voltage
==========================  ======  ======  =====  =====  =====  ===============
west band                   7       1       105    16     80     LVT
lane 1 channel              4       1       66     10     50     SLVT (40), LVT
                                                                 (10, tck)
each other channel          4       0       52     8      40     SLVT
each south strip            4       0       52     8      40     SLVT
total                       55      2       743    114    570    480 SLVT,
                                                                 90 LVT
==========================  ======  ======  =====  =====  =====  ===============

The 59 tie cells (55 tie-low cells of ``clk`` groups, two tie-low and two
tie-high cells of ``tck`` groups) make up the rest of the 743 cells. The
``tck`` group ``spare_tck_00`` stands beside the TAP at the north end of
lane 1's channel, and ``spare_tck_01`` at the north end of the west band
for the TDO register, which stands alone at the band's north-east corner.

Every register and clock gate of the design lies within 15 um of the
centre of a group on its own clock and in its own region. The spare check
reads the worst distance as 13.21 um, from the TDO register to
``spare_tck_01``, and 12.86 um for a ``clk`` register (lane 0 channel).
The place of every group is given in section 12.8.

12.4 Fixes with spares
----------------------

A fix with spares changes metal and via shapes only, so it cannot resize
a cell, change its threshold voltage or add a buffer beyond the spares
in place. The needs of such a fix are listed below.

=========================  ======================================================
Item                       Need
=========================  ======================================================
setup at SS                about 40 ps of slack on the path, since a spare gate
                           adds about 27 ps at SS and a detour of up to 30 um
                           brings it to about 40 ps (implementation
                           specification, section 15.7)
hold at FF                 padded with a group's two inverters in series or its
                           buffer
gate inputs                cut off the group's tie-low and joined to the new
                           nets, the unused inputs left on the tie
``clk`` register           a spare flip-flop of a group in the register's
                           region, whose clock, scan input and scan enable stay
                           as stitched, so the fix moves only its data input off
                           the tie and takes its output (QN, inverted) to the
                           new loads
``tck`` register           a spare flip-flop of a ``tck`` group, whose set and
                           reset stay on the group's tie-high unless the fix
                           needs them
masks                      M1 and M2 in every fix, since the cells' pins are on
                           M1
=========================  ======================================================

A spare flip-flop of ``clk`` already lies on the chains and on the tree,
balanced with the design's registers, so a register added by a fix is
loaded and observed by scan test and needs no change of the chain file.
The specification found less than 40 ps of setup slack at SS in the
lanes' stage 5 and stage 7 cones on release 3.0's layout (section 15.7),
so a fix there may need a base-layer change. The slack of a path on
release 3.1 is that of its sign-off timing (section 12.7).

12.5 Revision pairs
-------------------

Each of the four version bits, IDCODE bits 28 to 31, is driven by a tie
cell (``u_drive``) that abuts a tie cell of the other value (``u_other``)
in the same scope. Both cells are LVT, fixed and marked, so that neither
synthesis nor the layout folds the bit or removes the unloaded cell. The
bit's net runs from ``u_drive``'s output pin to the capture logic of the
TAP's IDCODE register, and ``u_other``'s output is open.

The four pairs stand in one row of lane 1's channel, the TAP's region,
with one site (0.054 um) between pairs. The spare report gives the row's
lower-left corner at 47.304, 111.780 um, beside the TAP cells' mean
centre at 48.04, 111.81 um. The cells are listed below with the x of
each cell's west edge from the final DEF, all on the row at y = 111.780
um. The scope of bit ``K`` is ``u_tap.u_revision.g_bit[K]``, and ``K`` =
0 to 3 gives IDCODE bits 28 to 31. Version 5 is 0101, so ``g_bit[0]`` and
``g_bit[2]`` are ``g_high`` and the others ``g_low``.

====  ===  ===================================  ==============  ==============  ===========  =========
Bit   K    Cells                                ``u_drive``     ``u_other``     Release 3.1  Rehearsal
====  ===  ===================================  ==============  ==============  ===========  =========
28    0    ``g_bit[0].g_high.u_drive``,         TIEHIx1 at      TIELOx1 at      1            0
           ``u_other``                          47.304          47.466
29    1    ``g_bit[1].g_low.u_drive``,          TIELOx1 at      TIEHIx1 at      0            1
           ``u_other``                          47.682          47.844
30    2    ``g_bit[2].g_high.u_drive``,         TIEHIx1 at      TIELOx1 at      1            1
           ``u_other``                          48.060          48.222
31    3    ``g_bit[3].g_low.u_drive``,          TIELOx1 at      TIEHIx1 at      0            0
           ``u_other``                          48.438          48.600
====  ===  ===================================  ==============  ==============  ===========  =========

To flip a bit, its net is moved on M1 and M2 from ``u_drive``'s output pin
(H of TIEHIx1, L of TIELOx1) to the output pin of the abutting
``u_other``, and ``u_drive``'s output is left open. No base layer
changes. Because every fix with spares touches M1 and M2, the revision
adds no mask to such a fix, and a fix made on higher layers alone pays
for those two. The instances keep release 3.1's names after a flip, so
the value of a bit is read from the cell that drives its net, not from
``g_high`` or ``g_low`` in the name.

The metal-only rehearsal on release 3.1, which is not a release, sets
version 6 (0110, IDCODE 0x65F75001) by flipping ``g_bit[0]`` and
``g_bit[1]``, bits 28 and 29. Its run record gives the changed nets and
layers.

12.6 Test
---------

Release 3.1 was placed and its chains stitched again with the spare
flip-flops of ``clk``, so they hold the registers in another order than
release 3.0's, with lockup latches of their own. The 16 chains are listed
below from ``views/release_3.1/sfu_scan_chains.txt``, 5,667 registers
(5,557 of the design and 110 spare flip-flops) and 219 lockup latches in
all.

=====  =========  ================  ==============
Chain  Registers  Spare flip-flops  Lockup latches
=====  =========  ================  ==============
0      355        4                 24
1      355        10                18
2      355        0                 21
3      354        12                13
4      354        4                 12
5      354        8                 16
6      354        6                 11
7      354        8                 14
8      354        6                 15
9      354        10                10
10     354        6                 11
11     354        4                 13
12     354        10                12
13     354        6                 12
14     354        10                9
15     354        6                 8
=====  =========  ================  ==============

A pattern shifts 355 bits into every chain, in place of the 348 of
section 5.2. A spare flip-flop's data input is on its group's tie-low, so
it captures 0 in every capture cycle until a fix uses it. The ``tck``
spare flip-flops are off the chains. The four registers of section 5.2
that every load holds at zero stand at the places below in release 3.1's
chains, counted from ``scan_in``.

==================================  =====  ========
Register                            Chain  Position
==================================  =====  ========
``u_intake.head_valid``             0      281
``u_intake.next_valid``             1      124
``u_mbist.mbist_active_reg``        4      27
``u_mbist.busy_reg``                5      261
==================================  =====  ========

A tester and the chip's boot code tell release 3.1 apart by its IDCODE,
and patterns of earlier releases do not apply. The TAP instructions and
the MBIST register are those of section 5.3.

12.7 Sign-off figures
---------------------

The sign-off figures of release 3.1 (setup and hold in every mode,
workload power, static drop, clock insertion delay and skew, and the
views at a stand-in top) are given in the README and in release 3.1's
run records, from run 46 on, and take the place of the figures of
sections 11.3, 11.4 and 11.6. Figures from the layout tool's own
extraction, such as those of run 46, the first trial, are not sign-off
figures.

12.8 Group places
-----------------

The lower-left corner of every group is listed below, in um from the
die's south-west corner, to 0.01 um as the spare report gives it. The
final DEF gives each cell's exact place.

================  =======  ======================  ==========  ==========
Group             Clock    Region                  x (um)      y (um)
================  =======  ======================  ==========  ==========
``spare_clk_00``  clk      lane 0 channel          22.79       46.71
``spare_clk_01``  clk      lane 0 channel          22.79       67.23
``spare_clk_02``  clk      lane 0 channel          22.79       87.75
``spare_clk_03``  clk      lane 0 channel          22.79       109.35
``spare_clk_04``  clk      lane 1 channel          45.79       46.71
``spare_clk_05``  clk      lane 1 channel          50.33       67.23
``spare_clk_06``  clk      lane 1 channel          50.33       87.75
``spare_clk_07``  clk      lane 1 channel          45.79       109.35
``spare_tck_00``  tck      lane 1 channel          45.58       108.27
``spare_clk_08``  clk      lane 2 channel          127.22      46.71
``spare_clk_09``  clk      lane 2 channel          127.22      67.23
``spare_clk_10``  clk      lane 2 channel          127.22      88.83
``spare_clk_11``  clk      lane 2 channel          127.22      109.35
``spare_clk_12``  clk      lane 3 channel          154.44      45.63
``spare_clk_13``  clk      lane 3 channel          154.44      67.23
``spare_clk_14``  clk      lane 3 channel          154.44      88.83
``spare_clk_15``  clk      lane 3 channel          159.19      109.35
``spare_clk_16``  clk      lane 4 channel          77.33       44.55
``spare_clk_17``  clk      lane 4 channel          77.54       66.15
``spare_clk_18``  clk      lane 4 channel          77.54       88.83
``spare_clk_19``  clk      lane 4 channel          77.54       108.27
``spare_clk_20``  clk      lane 5 channel          104.54      46.71
``spare_clk_21``  clk      lane 5 channel          100.01      68.31
``spare_clk_22``  clk      lane 5 channel          100.01      88.83
``spare_clk_23``  clk      lane 5 channel          100.01      109.35
``spare_clk_24``  clk      lane 0 south strip      21.82       7.02
``spare_clk_25``  clk      lane 0 south strip      21.82       28.62
``spare_clk_26``  clk      lane 0 south strip      39.10       9.18
``spare_clk_27``  clk      lane 0 south strip      36.94       28.62
``spare_clk_28``  clk      lane 1 south strip      51.19       8.10
``spare_clk_29``  clk      lane 1 south strip      51.08       28.62
``spare_clk_30``  clk      lane 1 south strip      64.15       7.02
``spare_clk_31``  clk      lane 1 south strip      63.07       27.54
``spare_clk_32``  clk      lane 2 south strip      133.92      11.34
``spare_clk_33``  clk      lane 2 south strip      131.76      28.62
``spare_clk_34``  clk      lane 2 south strip      145.80      8.10
``spare_clk_35``  clk      lane 2 south strip      145.80      28.62
``spare_clk_36``  clk      lane 3 south strip      160.06      8.10
``spare_clk_37``  clk      lane 3 south strip      157.90      28.62
``spare_clk_38``  clk      lane 3 south strip      175.82      11.34
``spare_clk_39``  clk      lane 3 south strip      170.86      28.62
``spare_clk_40``  clk      lane 4 south strip      72.68       9.45
``spare_clk_41``  clk      lane 4 south strip      77.33       28.62
``spare_clk_42``  clk      lane 4 south strip      93.53       8.10
``spare_clk_43``  clk      lane 4 south strip      91.37       26.46
``spare_clk_44``  clk      lane 5 south strip      106.70      9.18
``spare_clk_45``  clk      lane 5 south strip      104.54      28.62
``spare_clk_46``  clk      lane 5 south strip      118.58      11.34
``spare_clk_47``  clk      lane 5 south strip      116.42      24.30
``spare_clk_48``  clk      west band               5.72        9.18
``spare_clk_49``  clk      west band               5.72        25.38
``spare_clk_50``  clk      west band               7.88        44.82
``spare_clk_51``  clk      west band               5.72        57.78
``spare_clk_52``  clk      west band               10.04       75.06
``spare_clk_53``  clk      west band               7.88        89.10
``spare_clk_54``  clk      west band               5.72        108.54
``spare_tck_01``  tck      west band               1.30        117.18
================  =======  ======================  ==========  ==========

Two spare flip-flops stand apart from their groups' rows in the final
DEF, moved by the clock tree stage while they were free (section
12.3). ``spare_clk_36_dff1`` stands at 159.516, 8.370 um, 0.540
um west of its place, and ``spare_clk_48_dff0`` at 5.616, 8.640 um, two
rows below its place. Both stay in their regions, on their chains and on
the ``clk`` tree.

13. Release 3.1.1, the reset repair
===================================

Release 3.1.1 is release 3.1 with the two faults of section 3.3 mended,
laid out again by release 3.1's flow in release 3.1's outline and with
release 3.1's pins. It takes release 3.1's place on the cost-down chip.
Its function, latencies, cycle counts, ports, protocols and port budgets
are release 3.1's, and the notes of sections 3.1 to 3.3 and 5 hold as
they stand, but for the resets as given below. The views are in
``views/release_3.1.1``, made by ``make repair-release-views`` from ``make
repair-handoff``.

13.1 What changes for a top level
---------------------------------

The changes that reach a top level are listed below.

==============================  ============================  ================================
Item                            Release 3.1                   Release 3.1.1
==============================  ============================  ================================
IDCODE                          0x55F75001 (version 5)        0x75F75001 (version 7)
TAP reset with no ``clk`` edge  starts an MBIST run after a   starts no run; a request not
inside ``trst_n``               finished run                  yet started is withdrawn
``rst_n`` falling late in a     table pins change between     table pins change only at clock
table write's apply cycle       edges                         edges; the write is made whole
                                                              at the first edge
MBIST request after ``rst_n``   refused at the first two      refused at the first three,
rises                           edges with ``rst_n`` high,    starts from the fourth
                                starts from the third
scan chains                     354 and 355 registers         354 and 355 registers, their
                                                              own order (section 13.3)
the abstract's obstructions     release 3.1's layout          release 3.1.1's layout
timing models, SDC              MBIST-active register held    register left free in every
                                in each mode                  mode, same clocks and budgets
GDS, netlist, SPEF              release 3.1's                 new, checksums in the manifest
==============================  ============================  ================================

The outline, every pin's shape, layer and place, the bump array, the
power grid and feed points, the tables' places and the spare groups'
kinds are release 3.1's (section 12.2), and the sign-off's frozen check
holds the ports, pins, pin order and outline equal to release 3.1's final
DEF. The spare groups stand in the same regions, at the places of section
13.4, with one group of ``tck`` more.

13.2 Resets
-----------

A shader reset discards the queue and the lanes' beats at the first
rising edge of ``clk`` after ``rst_n`` falls, as before. A configuration
packet in its apply cycle is applied at that edge, so a high half's table
word is written whole, no table pin or table clock gate changes between
the fall of ``rst_n`` and that edge, and no packet is applied in the
cycle after it. The MBIST controller takes
the reset from a register at the same edge and acts on it at the next:
a run that is waiting or running ends there with ``done`` and
``aborted``, and the March C- sequence makes no access in the cycle
between. A request that reaches the ``clk`` side at any of the first
three rising edges of ``clk`` at which ``rst_n`` is sampled high is
refused, and one from the fourth on starts the run.

A TAP reset clears the MBIST status when no run is waiting or running,
as before, and withdraws any request that has not started, however many
rising edges of ``clk`` fall while ``trst_n`` is low, also when a run ends
while it is seen. Only power-up needs ``clk`` edges inside ``trst_n``,
three with ``rst_n`` low as well (section 3.3).

13.3 Test
---------

The chains of release 3.1.1 hold 5,669 registers (5,559 of the design,
with the two reset registers of the intake and the MBIST controller, and
110 spare flip-flops) and 230 lockup latches, from
``views/release_3.1.1/sfu_scan_chains.txt``.

=====  =========  ================  ==============
Chain  Registers  Spare flip-flops  Lockup latches
=====  =========  ================  ==============
0      355        2                 25
1      355        12                22
2      355        0                 18
3      355        12                15
4      355        4                 11
5      354        12                21
6      354        2                 11
7      354        8                 14
8      354        6                 12
9      354        6                 10
10     354        10                15
11     354        4                 14
12     354        12                14
13     354        4                 11
14     354        12                9
15     354        4                 8
=====  =========  ================  ==============

The four registers of section 5.2 that every load holds at zero stand at
the places below, counted from ``scan_in``. The two reset registers need
no rule. A one in the intake's (``u_intake.reset_seen``, chain 0,
position 319) holds off a configuration packet in the launch cycle, and a
one in the MBIST controller's (``u_mbist.reset_seen``, chain 5, position
109) clears the MBIST run state at the launch edge and keeps the March
from any table access in the launch cycle.

==================================  =====  ========
Register                            Chain  Position
==================================  =====  ========
``u_intake.next_valid``             0      318
``u_intake.head_valid``             1      12
``u_mbist.busy_reg``                5      92
``u_mbist.mbist_active_reg``        5      107
==================================  =====  ========

Patterns of release 3.1 do not apply. The TAP instructions and the MBIST
register are those of section 5.3, with the IDCODE above.

13.4 Group places
-----------------

The lower-left corner of every spare group is listed below from the spare
report of release 3.1.1's layout (``build/sfu_repair/reports/spares.txt``),
in um from the die's south-west corner, to 0.01 um. The layout holds 55
groups of ``clk`` and 3 of ``tck``, 757 cells of 103.4 um2, one ``tck``
group more than release 3.1, since the TAP stands in lane 1's channel and
its TDO register in the west band. The revision pairs stand at 47.682,
105.570 um, beside the TAP. Every spare flip-flop stands at its group's
place in the final DEF.

================  =======  ======================  ==========  ==========
Group             Clock    Region                  x (um)      y (um)
================  =======  ======================  ==========  ==========
``spare_clk_00``  clk      lane 0 channel          22.79       48.87
``spare_clk_01``  clk      lane 0 channel          22.79       68.31
``spare_clk_02``  clk      lane 0 channel          22.79       88.83
``spare_clk_03``  clk      lane 0 channel          22.79       109.35
``spare_clk_04``  clk      lane 1 channel          45.58       45.63
``spare_clk_05``  clk      lane 1 channel          45.58       66.15
``spare_clk_06``  clk      lane 1 channel          45.58       88.83
``spare_clk_07``  clk      lane 1 channel          45.58       108.27
``spare_tck_00``  tck      lane 1 channel          50.11       99.63
``spare_tck_01``  tck      lane 1 channel          50.11       114.75
``spare_clk_08``  clk      lane 2 channel          127.22      46.71
``spare_clk_09``  clk      lane 2 channel          127.22      67.23
``spare_clk_10``  clk      lane 2 channel          127.22      87.75
``spare_clk_11``  clk      lane 2 channel          127.22      109.35
``spare_clk_12``  clk      lane 3 channel          154.44      45.63
``spare_clk_13``  clk      lane 3 channel          154.44      67.23
``spare_clk_14``  clk      lane 3 channel          154.44      87.75
``spare_clk_15``  clk      lane 3 channel          154.44      108.27
``spare_clk_16``  clk      lane 4 channel          72.79       48.87
``spare_clk_17``  clk      lane 4 channel          77.54       68.31
``spare_clk_18``  clk      lane 4 channel          72.79       88.83
``spare_clk_19``  clk      lane 4 channel          72.79       109.35
``spare_clk_20``  clk      lane 5 channel          104.76      45.63
``spare_clk_21``  clk      lane 5 channel          104.76      66.15
``spare_clk_22``  clk      lane 5 channel          104.76      88.83
``spare_clk_23``  clk      lane 5 channel          104.76      109.35
``spare_clk_24``  clk      lane 0 south strip      22.79       7.29
``spare_clk_25``  clk      lane 0 south strip      22.79       28.89
``spare_clk_26``  clk      lane 0 south strip      38.02       12.42
``spare_clk_27``  clk      lane 0 south strip      32.62       25.38
``spare_clk_28``  clk      lane 1 south strip      51.19       7.02
``spare_clk_29``  clk      lane 1 south strip      47.74       28.62
``spare_clk_30``  clk      lane 1 south strip      61.99       7.02
``spare_clk_31``  clk      lane 1 south strip      61.99       21.06
``spare_clk_32``  clk      lane 2 south strip      127.44      10.26
``spare_clk_33``  clk      lane 2 south strip      130.68      28.62
``spare_clk_34``  clk      lane 2 south strip      144.72      8.10
``spare_clk_35``  clk      lane 2 south strip      143.64      28.62
``spare_clk_36``  clk      lane 3 south strip      160.06      8.10
``spare_clk_37``  clk      lane 3 south strip      156.82      28.62
``spare_clk_38``  clk      lane 3 south strip      175.82      11.34
``spare_clk_39``  clk      lane 3 south strip      172.48      23.49
``spare_clk_40``  clk      lane 4 south strip      80.57       8.10
``spare_clk_41``  clk      lane 4 south strip      78.41       26.46
``spare_clk_42``  clk      lane 4 south strip      93.53       9.18
``spare_clk_43``  clk      lane 4 south strip      90.29       19.98
``spare_clk_44``  clk      lane 5 south strip      100.98      9.18
``spare_clk_45``  clk      lane 5 south strip      104.54      28.62
``spare_clk_46``  clk      lane 5 south strip      116.42      11.34
``spare_clk_47``  clk      lane 5 south strip      117.50      25.38
``spare_clk_48``  clk      west band               6.80        10.26
``spare_clk_49``  clk      west band               10.04       27.54
``spare_clk_50``  clk      west band               8.96        42.66
``spare_clk_51``  clk      west band               5.72        59.94
``spare_clk_52``  clk      west band               10.04       77.22
``spare_clk_53``  clk      west band               7.88        91.26
``spare_clk_54``  clk      west band               5.72        110.70
``spare_tck_02``  tck      west band               1.30        117.18
================  =======  ======================  ==========  ==========

14. Release 2.0.1, the reset repair in release 1.0's outline
============================================================

Release 2.0.1 is release 2.0 with the two faults of section 3.3 mended,
laid out again by release 2.0's flow for ``clk`` at 1.0 GHz, in release
1.0's outline and with release 1.0's pins, pin order, table places,
power grid and bumps. One layout serves both chips in that outline, and
it is signed off at each chip's clock. Its function, latencies, cycle
counts, ports, protocols and port budgets are release 2.0's, and the
notes of sections 3.1 to 3.3, 5 and 10 hold as they stand, but for the
resets, which behave as in section 13.2. Its figures are those of runs 57
and 58 on the scripts and sources of the commit that the README names.

The release that each chip takes is listed below.

=================================  ===============  ===============  ==============================
Chip                               Took             Takes now        Views
=================================  ===============  ===============  ==============================
release 1.0's outline, ``clk`` at  release 1.1      release 2.0.1    ``views/release_2.0.1_937mhz``
937.5 MHz
release 1.0's outline, ``clk`` at  release 2.0      release 2.0.1    ``views/release_2.0.1_1ghz``
1.0 GHz
cost-down chip, ``clk`` at         release 3.1      release 3.1.1    ``views/release_3.1.1``
937.5 MHz
=================================  ===============  ===============  ==============================

Both sets of release 2.0.1's views come from the one layout, made by
``make speed-repair-release-views`` from ``make speed-repair-handoff``.
Their abstract, GDS, netlist, parasitics, chains and TAP table are equal;
their SDC files give the chip's clock, and their functional timing models
differ from each other only in rounding.

14.1 What changes for a top level
---------------------------------

The changes that reach a top level are listed below.

==============================  ============================  ============================  ==============================
Item                            Release 1.1                   Release 2.0                   Release 2.0.1
==============================  ============================  ============================  ==============================
IDCODE                          0x25F75001 (version 2)        0x35F75001 (version 3)        0x85F75001 (version 8)
TAP reset with no ``clk`` edge  starts an MBIST run after a   same                          starts no run; a request not
inside ``trst_n``               finished run                                                yet started is withdrawn
``rst_n`` falling late in a     table pins change between     same                          table pins change only at clock
table write's apply cycle       edges                                                       edges; the write is made whole
                                                                                            at the first edge
MBIST request after ``rst_n``   refused at the first two      same                          refused at the first three,
rises                           edges with ``rst_n`` high                                   starts from the fourth
scan chains                     release 1.0's order, 347 and  its own order, 347 and 348    its own order, 347 and 348
                                348 registers                 registers                     registers (section 14.3)
the abstract's obstructions     release 1.0's layout          release 2.0's layout          release 2.0.1's layout
timing models, SDC              MBIST-active register held    held, 1.0 GHz                 register left free in every
                                in each mode, 937.5 MHz                                     mode, at the chip's clock
GDS, netlist, SPEF              release 1.1's                 release 2.0's                 new, checksums in the manifests
==============================  ============================  ============================  ==============================

The outline, every pin's shape, layer and place, the bumps, the power
grid and the tables' places are release 1.0's, and both sign-offs' frozen
checks hold the ports, pins, pin order and outline equal to release 1.0's
final DEF. A tester and the chip's boot code tell release 2.0.1 from the
releases it replaces by the IDCODE. Patterns of releases 1.1 and 2.0 must
not be loaded into it.

14.2 Resets
-----------

The shader reset and the TAP reset behave as in section 13.2: a packet
in its apply cycle is applied whole at the first edge after ``rst_n``
falls and none in the cycle after; the MBIST controller acts on the reset
at the second edge; a request reaching the ``clk`` side at the first
three edges with ``rst_n`` sampled high is refused; and a TAP reset never
starts a run, however many ``clk`` edges fall inside it. Only power-up
needs ``clk`` edges inside ``trst_n``, three with ``rst_n`` low as well
(section 3.3).

14.3 Test
---------

The chains of release 2.0.1 hold 5,559 registers (release 2.0's 5,557
and the two reset registers of the intake and the MBIST controller) and
198 lockup latches, from the views' ``sfu_scan_chains.txt``: chains 0 to
6 hold 348 registers and chains 7 to 15 hold 347. The four registers of
section 5.2 that every load holds at zero, and the two reset registers,
stand at the places below, counted from ``scan_in``. The reset registers
need no rule, as in section 13.3.

==================================  =====  ========
Register                            Chain  Position
==================================  =====  ========
``u_intake.head_valid``             1      119
``u_intake.reset_seen``             1      120
``u_intake.next_valid``             1      121
``u_mbist.reset_seen``              3      95
``u_mbist.mbist_active_reg``        3      103
``u_mbist.busy_reg``                5      119
==================================  =====  ========

The TAP instructions and the MBIST register are those of section 5.3,
with the IDCODE above.

14.4 Clock, power and views at a top
------------------------------------

The clock figures at the block's registers are listed below, from the
project's clock check and the sign-off's clocks check on the 1.0 GHz
sign-off's parasitics (run 57). The 937.5 MHz sign-off reads the same
layout and parasitics.

============  ===============  ===========  ===========
Corner        Mean arrival     Insertion    Skew
============  ===============  ===========  ===========
SS            263.4 ps         302.9 ps     31.6 ps
TT            204.8 ps         230.0 ps     18.2 ps
FF            174.0 ps         195.0 ps     16.8 ps
============  ===============  ===========  ===========

The workload power at TT is 50.94 mW at 1.0 GHz and 49.02 mW at 937.5
MHz, against 50.82 mW for release 2.0 and 48.45 mW for release 1.1, with
1.5 mW added to each table, and the static drop 0.97% and 0.94% on the
worst rail. Both rest on the tables' typical view and are estimates.
17.78% of the cells are SLVT, as in release 2.0 (release 1.1: 11.52%),
so the chip that took release 1.1 draws more leakage.

``make speed-repair-views-at-top`` times both sets of views in the
stand-in top of section 7.3 with their own mode files. The thinnest
figures at the top are listed below in ps; every other port group keeps
more. They equal release 2.0's within a few ps (section 10.2), and at
937.5 MHz the setup of the ``clk`` groups rises by the 66.7 ps of period.

=====================  ======  ==============  ==============
Ports                  Check   1.0 GHz, top    937.5 MHz, top
=====================  ======  ==============  ==============
write-back group, SS   setup   83.2            149.9
``scan_out``, FF       setup   14.8            14.8
``tdo``, FF            setup   17.8            17.8
``rd_data``, FF        hold    17.4            17.4
``tms``, ``tdi``, FF   hold    7.5             7.5
=====================  ======  ==============  ==============

The views' own hold error reaches -6.6 ps at SS for ``tms`` and ``tdi``,
so the top keeps 7 ps of hold margin at every input of the block, as for
release 2.0.
