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
