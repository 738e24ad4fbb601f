.. ============================================================================
.. integration.rst : notes for the shader top level and its owners
.. ============================================================================

========================================
Transcendental slot: integration notes
========================================

1. Block
========

``sfu`` is one hard block, placed beside the vector register file of each
SIMD engine. It is delivered as the views listed in section 6, built by
``make handoff``. Its ports, packets and protocols are given in the
interface document, and its floorplan, clocking and budgets in the
implementation specification. The block has six lanes, two grants a
cycle and two write-back ports. The figures below are those of the
signed-off six-lane layout of run 18.

=====================  =====================================================
Item                   Value
=====================  =====================================================
die                    203.040 x 136.620 um (27,739 um2)
core                   200.880 x 134.460 um, 1.08 um margin on every side
macros                 twelve fakeram_256x64 in two rows along the north
                       edge, one column of two for each lane
routing layers         signals and clocks on M2 to M7
supply                 M8 and M9 mesh of VDD and VSS, pins on M9
workload power, TT     48.34 mW with 1.5 mW added to each table (estimate)
=====================  =====================================================

2. Pins and neighbours
======================

The read ports and the write-back leave on the south edge. Word ``j`` of
every read port and of write-back port 0 lies under lane ``j``'s column
(160 bits a lane, for ``j`` = 0 to 3), and write-back port 1 lies under the
columns of lanes 4 and 5 in the middle of the edge, words 0 and 2 under
lane 4 and words 1 and 3 under lane 5. The columns run 0, 1, 4, 5, 2, 3
from west to east, so the register file should sit south of the block
with its port bits in that order. The grant, register and quad outputs
stand at the south edge's west end. The operation port,
usage mask, shader clock and reset enter on the west edge, from the
sequencer. Scan and TAP pins are on the north edge.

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
cycle always name different quads, possibly of the same register. Port 0
carries a quad 9 cycles after its grant, as before. Port 1 carries a quad
10 cycles after its grant, on ``wb_valid[1]``, ``wb_reg[19:10]``,
``wb_quad[7:4]`` and ``wb_data[255:128]``. Neither port can be held off.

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
power-up and after every MBIST run.

3.3 Clocks and resets
---------------------

``clk`` comes from the PLL at 937.5 MHz, and at 100 MHz in scan shift.
``tck`` is asynchronous to it. The clock tree inside the block had an
insertion delay of 311.1 ps at SS and 202.6 ps at FF, and its mean
arrival at the registers is 273 ps at SS and 177 ps at FF (run 18). The
sequencer and register-file flops at the far end of the block's ports
should be matched to a tree of about that depth.

``clk`` must run while ``rst_n`` is low, for at least four cycles.
``trst_n`` must be asserted at power-up with at least one rising edge of
``clk`` while it is low, which clears the MBIST status. Either reset may
be applied alone.

3.4 Test
--------

The 16 chains end on lockup latches that are clocked early, so they can be
joined to chains on another branch of the chip's tree. The scan chain
file of the hand-off gives each chain's cells in shift order and its
inversions. ``rst_n`` must be held high in shift and capture.

MBIST runs through the TAP: select the MBIST instruction (1000), shift a
1 into bit 0 of its 16-bit register and update, then poll until
``pending`` and ``busy`` are clear. ``done`` then reads 1 and ``fail``
names any failing table, one flag for each of the twelve tables. The interface document, section 9, gives the
register and the instruction table.

4. Supply
=========

The block is fed by bumps on a 50 um pitch, VDD and VSS alternating, over
its area. Its own static drop at the workload's power is 0.93% on VDD and
0.63% on VSS (run 18, an estimate, since the tables have a typical view
only). At 1.25 times that power the block takes 1.16% of the 3% allowed
to a rail, which leaves 1.84% for the levels above it, because their drops
add.

5. Timing views
===============

The Liberty models were written for the func mode, each in a session with
one corner loaded and from constraints without the port driving cell.
Their arcs leave out the 5% on-chip derate, which the top level must
apply to the block as to its own cells, and they need propagated clocks
at the top. The scan and MBIST modes are not in the models. Their paths
end inside the block or at the scan and TAP pins, and the resolved SDC of
each mode gives their context.

6. Hand-off views
=================

``make handoff`` writes the views below into ``build/sfu/handoff/`` with a
manifest of sizes and checksums, and reads each back.

=========================  ===================================================
View                       Content
=========================  ===================================================
GDS                        the merged layout, tables as boxes from their LEF
netlist                    the final netlist, with scan
abstract LEF               pins on M4, M5 and M9, obstructions
Liberty                    SS, TT and FF models of the func mode
SPEF                       the extracted parasitics
SDC                        one resolved file for each of the four modes
scan chains                cells of each chain in shift order, inversions
TAP instruction table      plain text, from the interface document
=========================  ===================================================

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
  the sign-off nor in the models.

The mean clock arrival at the registers, from which the port budgets
count, is given below for the layout of run 18.

=====  ==========================  =====================================
Clock  Model header, SS and FF     Block with the sign-off's parasitics
=====  ==========================  =====================================
clk    274.2 ps, 177.8 ps          272.7 ps, 177.2 ps
tck    180.7 ps, 106.1 ps          176.9 ps, 103.9 ps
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
  5% (259.1 to 286.3 ps for clk at SS, 168.3 to 186.1 ps at FF), as a top
  level would see them.

The block's own figure for each group comes from the final netlist with
the sign-off's parasitics and the mode's constraints, one corner a
session. The worst slack of each port group in the func mode is listed
below for the layout of run 18 and the views of its hand-off. In the
shift mode every setup figure lies 4.4 ns or more above zero, apart from
scan_out and tdo, and every figure of those two and every hold figure
equals the func mode's, apart from scan_out hold (4.88 ns at SS). The
differences between block, views and top are the same as in the func
mode.

=====================  ======  =======  =======  =======  =======  =======  =======
Ports                  Check   Block    Views    Top      Block    Views    Top
                               SS       SS       SS       FF       FF       FF
=====================  ======  =======  =======  =======  =======  =======  =======
rd_data                setup   44.5     43.2     50.5     316.3    315.8    320.3
rd_data                hold    70.2     69.7     77.0     26.6     26.2     30.8
op_valid, op_data,     setup   106.3    99.6     106.8    294.0    290.7    295.2
usage_mask
op_valid, op_data,     hold    86.0     84.0     91.2     26.7     25.9     30.5
usage_mask
wb_*, op_ready,        setup   179.5    170.7    136.2    355.8    345.2    323.0
rd_grant, rd_reg,
rd_quad
wb_*, op_ready,        hold    114.7    117.2    82.6     56.8     57.9     35.6
rd_grant, rd_reg,
rd_quad
scan_in                setup   213.8    209.2    216.5    363.3    362.0    366.5
scan_in                hold    62.6     64.7     71.9     24.6     24.0     28.6
scan_out               setup   74.3     72.6     38.1     34.3     33.2     10.9
scan_out               hold    417.0    418.0    383.4    457.5    458.3    435.9
tms, tdi               setup   9733.8   9732.5   9738.0   9852.8   9852.2   9855.0
tms, tdi               hold    37.3     35.8     35.6     9.9      9.2      8.8
tdo                    setup   60.0     59.2     36.1     25.3     24.9     11.7
tdo                    hold    9907.8   9908.3   9890.9   9938.9   9939.2   9929.2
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
Views' own error on setup   -0.4 to -10.6 ps, wb_*    pessimistic, no margin needed
                            -8.8 (SS) and -10.6 (FF)
Views' own error on hold    -2.0 to +2.5 ps           the top keeps 3 ps of hold margin
                                                      at every port of the block
Output budgets              -34.5 ps (SS), -22.3 ps   shown by the top's own timing,
                            (FF), tdo -17.4 to        not by the block's sign-off
                            -23.1 (SS), -10.0 to
                            -13.2 (FF)
Input budgets               +7.3 ps (SS), +4.6 ps     the top gains this
                            (FF), tms and tdi -0.4
                            to +5.5
==========================  ========================  ==================================

The views' setup error is mostly the hand-off's extraction. Timed with
the hand-off's SPEF instead of the sign-off's parasitics, the block's
setup slack at SS fell by 4.4 ps for the write-back group, 5.3 ps for
rd_data, 5.6 ps for the sequencer group and 10.3 ps for scan_in, and its
mean arrival rose by 1.5 ps. The rest comes from the models' tables and
from the 1 to 1.5 ps that the block's timing counts for the port driver.

The budget differences come from the block's own timing, not from the
views. The block counts every budget from one register's arrival, early
for hold and late for setup (251.8 and 293.6 ps for clk at SS). For
inputs this spread is wider than a derated tree of the mean depth, so the
top gains. For outputs it is taken in the block's favour, while a capture
flop at the top takes its early arrival for setup and its late arrival
for hold, so every output loses the spread on both checks. The top
therefore sees tdo at FF with +11.7 ps of setup slack where the block's
sign-off reports +25.3 ps, and scan_out at FF with +10.9 ps where it
reports +34.3 ps. These margins shrink one for one as the top's capture
flops are clocked earlier than the block's mean arrival.
