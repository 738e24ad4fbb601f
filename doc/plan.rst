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
owns no register-file read port. Each cycle it borrows up to two of the
four 128-bit read ports that the vector slots leave free in that cycle,
takes four operands from each, and returns four results a beat on two
128-bit write-back ports of its own.

Six evaluator lanes form two groups. Lanes 0 to 3, the quad group, take
one quad a cycle, operand ``j`` to lane ``j``, exactly as the four-lane
design did, and return it on write-back port 0 nine cycles after its
grant. Lanes 4 and 5, the pair group, take one quad every second cycle.
Its operands 0 and 1 enter the two lanes at once and operands 2 and 3 one
cycle later from a half-quad register, and the first two results are held
for one cycle so that the quad leaves whole on write-back port 1, ten
cycles after its grant. Three quads leave every two cycles, so with two or
more free ports every cycle no lane idles and an instruction takes
64 / 6 = 10.67 cycles. With one free port every cycle the pair group
idles, because the port then sets the rate of 16 cycles an instruction.
The latency limit is 10 cycles, which the pair group reaches, so any
further cut in the lane's path is a redesign and not a spare cycle.

Each lane owns two 256x64 coefficient tables and computes a piecewise
quadratic, C0 + C1 x + C2 x^2, in which adjacent segments are paired
around a shared constant term ("Floating Point High Performance Low Area
SFU", section 3). The coefficients, the non-uniform word map and the
arithmetic are given in the lane datapath document, unchanged from four
lanes. The ports, packets and protocols are given in the interface
document.

The block is built in ASAP7 as one flat level, ``sfu``, at 937.5 MHz in
releases 1.0 and 1.1, at 1.0 GHz in release 2.0 (section 13), and at
937.5 MHz in the smaller outline of release 3.0 (section 14). Release
3.1 is release 3.0 laid out again in the same outline with spare cells
and a version field that metal alone can change (section 15). The
current releases, 3.1.1 and 2.0.1, mend two faults of the reset logic:
release 3.1.1 on the cost-down chip in release 3.1's outline, and
release 2.0.1 on the chips in release 1.0's outline at 937.5 MHz and
1.0 GHz (sections 16 and 17). The block has full scan in 16 chains, an IEEE 1149.1 TAP
on ``tck`` and a March C- MBIST for its twelve macros. The number of
lanes is the parameter ``LANES`` of ``sfu``, and only the value 6 is
built and signed off (section 9.2).

2. Units
========

The units are listed below in data-flow order. Each is one module in
``rtl/``.

=====================  ===============  =========================================================
Unit                   Module           Function
=====================  ===============  =========================================================
op intake              sfu_intake       two-entry in-order queue, decode, drain rule, op_ready
configuration          sfu_config       low-half holding registers, table and mode writes
port scheduler         sfu_scheduler    usage register, two-grant rule, per-port address, delay
                                        lines of both groups
operand stage          sfu_operand      granted port select, quad-group lane operands
pair group feed        sfu_pair         pair-group port words, half-quad register, lane 4 and 5
                                        feed
evaluator lane (x6)    sfu_lane         range reduction, tables, polynomial, normalization
coefficient table      sfu_table        macro, MBIST input mux, read register, comparator
write-back             sfu_writeback    beat tags, result hold, both write-back ports
MBIST                  sfu_mbist        March C- controller, request handshake, status
TAP                    sfu_tap          1149.1 state machine, IDCODE, BYPASS, MBIST register
macro wrapper          sfu_sram         fakeram_256x64 coefficient macro
clock gate wrapper     sfu_clock_gate   ICG cell with scan test enable
synchronizers          sfu_sync         two-stage level synchronizer
reset synchronizers    sfu_reset_sync   asynchronous assert, synchronous release
=====================  ===============  =========================================================

3. Pipeline
===========

3.1 Stages
----------

The pipeline has a fixed latency in each group, so beats leave in the
order of their grants. Cycle 0 is the grant cycle. The table below gives
the work of each cycle and the register at its end. The pair group's
second half runs one cycle behind the rest, from cycle 3 to cycle 9.

======  ===========================================================  ===================================
Cycle   Work                                                         Registered at its end
======  ===========================================================  ===================================
-1      usage_mask sampled                                           usage register
0       free ports from the registered mask, up to two grants,       grant delay lines
        rd_grant, rd_reg and rd_quad driven
1       register file read                                           grant delay lines
2       operands on rd_data, granted ports selected; pair group      lane operands; half-quad register
        words 0 and 1 to lanes 4 and 5
3       unpack, classify, normalize, range reduction, table          macro address, offset
        address; pair group words 2 and 3 enter lanes 4 and 5
4       table read, squarer                                          read word, square
5       C0 + C1 x + C2 x^2 in one carry-save tree                    two carry-save vectors
6       carry-propagate add, leading-zero count, near-one product    polynomial value
7       normalization shift, LOG2 exponent merge                     normalized result
8       rounding, subnormal shift, exponent, special cases, packing  port-0 wb_* registers; pair group
                                                                     results of words 0 and 1
9       port-0 result on write-back; pair group words 2 and 3        pair group result hold, port-1
        rounded, words 0 and 1 held                                  wb_* registers
10      port-1 result on write-back
======  ===========================================================  ===================================

3.2 Scheduler
-------------

Each cycle the scheduler grants at most two ports from registers alone:
the lowest free port to the quad group, and the second-lowest free port to
the pair group when its half-quad register can take a quad, that is when
the pair group took no grant in the cycle before. With a single free port
the quad group takes it. The quads of an instruction are granted in
order, and when the head's last quad goes to the quad group, the pair
group may take quad 0 of the next instruction in the same cycle. Each
granted port therefore carries its own register and quad, on ``rd_reg``
and ``rd_quad``. The rule and its worked cases are given in the interface
document, section 4.2.

Both write-back ports can be valid in one cycle. They then carry
different quads, because one instruction's quads are granted in order and
the next instruction's quad ``q`` is granted at least ten cycles after
the same quad of the one before. The register file takes two quad writes
a cycle from the slot, which the integration notes state.

The pair group's held operands and held results count as beats in flight,
so a configuration packet or an MBIST start waits until both halves of
every pair-group quad have left, and a shader reset clears both, so no
half quad leaves after a reset.

4. Clocks, resets and modes
===========================

``clk`` runs at 937.5 MHz (1066.67 ps), one sixteenth of the 15 Gb/s
GDDR6 pin rate, in the functional, capture and MBIST modes, and at 100 MHz
in scan shift. ``tck`` runs at 50 MHz and is asynchronous to ``clk``.
Release 2.0 runs ``clk`` at 1.0 GHz (1000 ps), one sixteenth of the
16 Gb/s GDDR6 pin rate, in the same three modes (section 13).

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
done, aborted, fail[11:0]          clk to tck  held stable while the synchronized flags allow a read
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
from one. The budgets are those of four lanes, with the new outputs
under the budget of the old ones.

===================  ========  ===========================================
Ports                Budget    Time left inside the block
===================  ========  ===========================================
rd_data              430 ps    about 560 ps for pin, wire, select and setup
op_*, usage_mask     530 ps    about 460 ps
wb_*, op_ready       480 ps    about 500 ps from the clock at the register
rd_grant, rd_reg,    480 ps    about 500 ps, of which about 450 ps for the
rd_quad                        free-port select after the usage register
scan_*, tms, tdi     half the  lockups and TDO on an early clock tap
tdo                  period
===================  ========  ===========================================

The grant path is why the usage register, the free-port select and the
grant drivers stand at the south-west corner, next to the usage_mask pins
and the grant pins. The second grant needs the second-lowest free port,
one more level of logic than the first, and the per-port register and
quad fields are selected by the same one-hot grant.

5.3 Read data to the pair group
-------------------------------

The pair group's port select needs all 512 ``rd_data`` bits, through a
four-way select by port and a two-way select between the port's words 0
and 1 and the held words 2 and 3. The select stands in the middle of the
south band, between the columns of lanes 4 and 5, at most about 100 um of
wire from any ``rd_data`` pin. Its port select comes from the grant delay
line, registered two cycles ahead, so it is settled before the data
arrives. The 560 ps left after the 430 ps input budget must hold the pin
buffer, about 100 um of buffered wire, both selects and the lane's
cycle-2 logic before its first register. The plan's estimate of that
path is about 350 ps. The quad group's words stay under their own lanes,
as at four lanes, and the pair group's path is the longest ``rd_data``
path of the block.

6. Floorplan
============

6.1 Outline
-----------

The core is a 1.5:1 rectangle sized at 54% starting utilization from the
synthesized netlist, with its height a whole number of row pairs and its
width a whole number of 0.432 um macro steps. The first six-lane netlist
(run 13) sets the outline below.

==========================================  ==================================
Item                                        Value
==========================================  ==================================
standard cells of the netlist               6,161.3 um2 (44,841 cells)
twelve tables of 16.72 x 42.0 um            8,426.9 um2
core at 54%                                 27,015.2 um2 asked, 27,010 um2 built
height, 249 row pairs of 0.54 um            134.460 um
width, 465 steps of 0.432 um                200.880 um
ratio                                       1.494
die, with a 1.08 um margin on every side    203.040 x 136.620 um, 27,739 um2
utilization at the floorplan                54.01%
==========================================  ==================================

6.2 Table rows
--------------

Six pairs of tables side by side would need 6 x 38.75 = 233 um, which
does not fit the core, so the tables stand in two rows at the north edge.
Each lane has a column of its own, which holds the lane's channel on the
west and, east of it, table A against the north edge with table B below
it. Both tables keep their pins on their west edge, facing the channel.
Table A's lowest pin lies 48 nm above its lower edge, so the two tables of
a column stand one halo (1.104 um on the M4 track step) apart, which
leaves that pin's wire room (run 13). The macro band is 85.1 um deep, and
about 86 um with its halo.

The lane columns run 0, 1, 4, 5, 2, 3 from west to east, with the pair
group in the middle next to its port select (section 5.3). A column is a
whole number ``k`` of macro steps, so its channel is
``c = 0.432 k - 16.72`` um. After a west band of at least 20 um, which
holds the control and takes the 90 grant and write-back pins on the south
edge, the widest column that fits is ``k`` = 69, a pitch of 29.808 um and a
channel of 13.088 um.

A channel carries the 2 x 139 signal pins of its two tables on M4, and
holds both tables' address and MBIST muxes, read-data registers,
comparators, and a clock driver beside each table's clock pin. The rest of the channel
takes the lane's first stages, which relieves the strip below the band
(section 6.4). The tables obstruct M1 to M4 only, so pin wires that the
channel cannot take climb to M5 to M7 and cross the tables.

The columns are listed below. The tables sit at y = 93.504 um (table A)
and y = 50.400 um (table B), on the M4 track step.

=================  ===========  ===========
Item               x (um)       Width (um)
=================  ===========  ===========
west band          1.080        21.688
lane 0 column      22.768       29.808
lane 1 column      52.576       29.808
lane 4 column      82.384       29.808
lane 5 column      112.192      29.808
lane 2 column      142.000      29.808
lane 3 column      171.808      29.808
east margin        201.616      0.344
=================  ===========  ===========

Each table has a halo of 1.08 um, and a soft blockage 4.32 um deep lies
under each channel mouth, below table B, where the pin wires fan out. The
tap command is given the same halo, because its own default of 2 um cut
the channel rows too short (run 03).

Each lane's datapath lies under its column. The capture and write-back
registers stand in the south band, and the pair group's half-quad
register, port select and result hold in its middle. The west band holds
the intake, configuration and reset synchronizers, the scheduler at its
south end, and the TAP and MBIST controller at its north end.

6.3 Pins
--------

Every port lies on an edge next to the logic it meets, as listed below.

======  ===============================================  ===========================================
Edge    Ports                                            Stretch
======  ===============================================  ===========================================
south   word j of every rd_data port and of write-back   under lane j's column, for j = 0 to 3
        port 0
south   write-back port 1, words 0 and 2                 under lane 4's column
south   write-back port 1, words 1 and 3                 under lane 5's column
south   rd_grant, rd_reg, rd_quad, wb_valid, wb_reg,     under the west band
        wb_quad
west    clk                                              the middle
west    op_valid, op_data, op_ready, rst_n               above clk
west    usage_mask                                       4 to 16 um from the south edge
north   tck, trst_n, tms, tdi, tdo, scan_en              above the west band
north   scan_in[k], scan_out[k]                          the k-th sixteenth of the table rows
======  ===============================================  ===========================================

Pins use M4 on the west edge and M5 on the others, at least three tracks
apart. The south edge holds 858 pins. A quad-group column carries 160 of
them, 128 operand bits and 32 result bits, which take about 23 um of its
29.8 um. A pair-group column carries 64, and the west band's 90 take about
13 um. Every data port has a buffer of its own, placed at the pin.

6.4 Routing and congestion
--------------------------

At four lanes the outline routed. After repair, global routing left
overflow on 1 to 36 gcell edges, and detailed routing ended with no
violation (runs 03 to 09).

The six-lane layout's risk is congestion in the lane columns. The strip
below the macro band is about 201 x 47 um, about 9,400 um2, for about
6,000 um2 of cells if the lanes stayed below the band. That is about 64%
local density, against about 41% at four lanes. The channels therefore
take the table interfaces and the lane's first stages, and the first
six-lane placement is judged on its congestion map and global-route
overflow before anything is routed.

The full adder's pins A, B, CI and CON are M1 fingers joined by V1 cuts
under an M2 bar. The router is given a copy of the cell LEF in which these
pins keep only the bar, because its own cuts on the fingers broke the V1
corner spacing of the kit's DRC deck, which its checker does not know
(runs 07 and 08).

7. Power
========

The block is fed from bumps on a 50 um pitch over it, VDD and VSS
alternating, so a rail's nearest bumps are 70.7 um apart. The static drop
limit is 3% per rail at 1.25 times the power of all lanes busy every
cycle. Drop scales with current, so the sustained workload's own drop is
held to 3% / 1.25 = 2.4%. The workload reads each table in only part of
its cycles, so its Liberty power averages about 1.1 mW a table. The
sign-off adds the requirements' 1.5 mW for each table on top of that, so
the basis is pessimistic.

Over the core of section 6.1 the array has four columns and three rows,
with the first bump 25 um in from the core's lower-left corner (VDD at
26.08, 26.08 um), six bumps of each net. The farthest point of the core
lies about 79 um from a VDD bump, against about 92 um at four lanes. Each
bump feeds the M9 straps of its net that pass under its 16 um pad, and
these feed points are the sign-off's power sources.

The grid is listed below. M8 and M9 carry only the supply, and signals and
clocks stay on M2 to M7. M8 and M9 read about 0.36 ohm a square, so they
form a full mesh, with one VDD and VSS pair centred under each bump.

=====  ==========  ===========  =============  ===========  ===========================
Layer  Direction   Width (um)   Spacing (um)   Pitch (um)   Connection
=====  ==========  ===========  =============  ===========  ===========================
M1     rails       0.018        -              0.27         followpins
M2     rails       0.018        -              0.27         followpins, to M1
M5     vertical    0.120        0.072          1.35         to M2, and to the tables' M4
M6     horizontal  0.288        0.096          5.4          to M5
M7     vertical    0.544        0.544          3.6          to M6, cuts 0.34 x 0.08 um apart
M8     horizontal  1.5          1.0            5.0          to M7
M9     vertical    1.5          1.0            5.0          to M8, cuts 0.114 um apart
=====  ==========  ===========  =============  ===========  ===========================

The drop on the layout of run 09 is listed below. It is the sign-off's
static analysis at the workload's power, at TT, first with the tables at
their Liberty power alone (run 09) and then with 1.5 mW added to each
(run 10).

==========================  ================  ================
Figure                      Run 09            Run 10
==========================  ================  ================
workload power              20.77 mW          32.77 mW
of which the tables         8.65 mW           20.65 mW
drop on VDD                 0.82% (5.77 mV)   1.47% (10.3 mV)
drop on VSS                 0.60% (4.20 mV)   0.84% (5.85 mV)
limit                       2.4%              2.4%
==========================  ================  ================

With the added table power the worst drop moves under the tables, to
table B of lane 3 at the east end.

The six-lane workload keeps all six lanes busy. The sign-off's analysis
of the six-lane layout (run 18) is compared with four lanes below.

==================================  ==============  ==============
Figure                              Four lanes      Six lanes
                                    (run 10)        (run 18)
==================================  ==============  ==============
tables, with 1.5 mW added to each   20.65 mW        30.11 mW
logic and clock                     12.12 mW        18.23 mW
workload power                      32.77 mW        48.34 mW
core area                           17,948 um2      27,010 um2
worst drop of the two rails         1.47%           0.93% (6.5 mV)
limit                               2.4%            2.4%
==================================  ==============  ==============

Power and area both grew by about 1.5 times, and the twelve bumps of the
six-lane core (four columns by three rows) feed 24 points on VDD and 18 on
VSS, so the drop stays well inside the limit. The figures rest on the
tables' typical view and the 1.5 mW estimate, and are estimates.

The layout's own analysis at SS and the default activity of every net
(104 mW) reads 4.5% on VDD and 5.4% on VSS, worst at the east edge,
beyond the last column of bumps.

8. Clock tree
=============

8.1 Structure
-------------

The clock pin stands at the middle of the west edge. Insertion delay at SS
is at most 350 ps and skew at most 80 ps at every corner, counted at every
register and macro clock pin. At four lanes the tree builder's own tree,
with a trunk buffer at the pin, reached 306.8 ps at SS over a core 164 um
wide. The far lane column is now about 200 um from the pin, so the block
gets a planned trunk.

Pre-placed drivers stand on a double-width M6 and M7 trunk that runs along
the boundary between the macro band and the lanes. The pin feeds the trunk
at its midpoint, so that the taps lie at equal distances from the feed.
The trunk has a branch down each lane column, one for the west band, and
one driver for each table's clock pin, beside that pin in the channel.

A trunk balances nothing by itself, because a sink's arrival is its tap's
distance along the trunk plus its own branch's depth. A table's branch of
one pin is two or three cells (50 to 75 ps) shallower than a lane column's
branch behind ten clock gates, and a tap fed from one end of the trunk
would leave lane 0 about 150 um nearer the pin than lane 3 (30 to 50 ps).
The tree builder therefore balances the whole clock as one tree below the
pre-placed drivers, and pads the shallow branches (table drivers, west
band) to the depth of the lane columns. Each table keeps a clock driver of
its own, because a table clock pin of 25 fF on a flip-flop leaf net takes
the slew far past its limit.

As built, a BUFx16f at the pin drives a double-width M6 and M7 feed to
the middle of the trunk, where a second BUFx16f drives the trunk along the
lower edge of the macro band, at y = 49.9 um from x = 22.7 to 183.1 um.
Nineteen BUFx12 taps hang on it: one for each lane column, one for the
west band and one for each table's clock gate. Sinks go to the taps by
their position, with the column edges taken from the tables. The tree
builder then runs over the tap nets, so that each branch is one tree
through its clock gates, of BUFx12, BUFx8, BUFx6f and BUFx4 cells with
their wires estimated on M5. The shallow branches are padded up to the
latest branch, and each pad is fitted to the branch's aim among SLVT
buffers (BUFx2 to BUFx6f) as it goes in. Each table is fitted over pairs
of its tap cell and the buffer behind it, so that it arrives 3 ps after
its address registers at the tree.

Every cell of the clk tree is SLVT, pads and clock gates included, since
cells of other threshold voltages track the tree poorly across corners
and under derate. Run 18 had LVT and RVT pads and LVT table gates, and its
tables led their address registers by up to 27 ps at FF. The SLVT cells
also took 23 ps from the mean arrival at SS.

Table A's clock gate stands at the north end of its channel and table B's
halfway down, level with each table's clock pin. Each gate is the RTL's
ICGx1 in its SLVT flavour and drives one SLVT BUFx4 beside it, which
drives the table's 25 fF clock pin. Driven by the gate alone, the pin saw
an edge of 150 ps at TT and 231 ps at SS, where the tables' typical view
does not say what such an edge does to their timing. A larger gate gave
the same tree timing but did not fit the place that the floorplan keeps
for it at the end of its channel row (run 19).

The feed, the trunk and the early-tap nets are routed on M6 and M7 at
double width and spacing. The layers are kept as a property of each net in
the database, which every stage gives to the router again when it loads
the database, the ECO round's included, and the clock check reads them
from the final DEF.

The targets are listed below. Each is judged on a clock-tree trial of the
first six-lane placement, then by the project's clock check at SS and FF
and the sign-off's clocks and slack.

=============================================  ===========  ============
Figure                                         Target       Limit
=============================================  ===========  ============
clk insertion delay at SS                      320 ps       350 ps
clk skew at register and macro pins, SS, FF    60 ps        80 ps
clk port registers, one skew group             25 ps        53.3 ps
table clock against its address launch         not ahead    
=============================================  ===========  ============

The table clock must not run ahead of the flip-flops that launch the
table address, because cycle 3 ends at the table's setup and the pair
group has no spare cycle. An early table clock of 50 to 75 ps would be
taken straight from cycle 3.

8.2 Early taps
--------------

The scan-out lockup latches and the TDO register launch on the falling
edge into a half-period output budget. The port budgets count from the
mean register arrival, so these pins are clocked ahead of the mean. On
scan_out at FF, the latch's clock to output (32 ps), the port buffer
(18 ps) and the setup uncertainty (32 ps) need a lead of about 90 ps with
the derates, which is about 200 ps at SS. The taps are taken off their
clocks before the trees are built and hang on the port nets, ahead of the
delay chains, so that a chain moves nothing but their lead. TDO is a
rising-edge cell behind an inverter on tck, and the inverter's input is
the pin that is moved, so the register keeps its falling edge.

The early taps stay at six lanes, ahead of the feed to the trunk. The clk
port net carries the feed buffer and a BUFx16f next to the pin, which
drives one repeater at the centroid of the sixteen scan-out latches. Four
latch taps, as at four lanes, left the far latches with 130 ps edges and
scan_out 8 ps short at FF (run 14). The clk delay chain of the four-lane
tree is gone, and the tck chain stays.

The taps of run 09, at four lanes, are listed below. The leads are those
of the layout's extraction, against the mean of the other register pins
of the clock.

=====  ========================  ==============================  ===========  =========  =========
Clock  Pins                      Tap                             Chain        Lead, SS   Lead, FF
=====  ========================  ==============================  ===========  =========  =========
clk    scan_lockup_out_0 to 15   BUFx16f buffer, four BUFx12     3 x BUFx4    201 ps     91 ps
tck    u_tap.tdo_reg             its inverter on the port net    5 x BUFx4    201 ps     105 ps
=====  ========================  ==============================  ===========  =========  =========

The tck tree is only about 90 ps deep, so its chain gives TDO most of its
lead. The clk chain costs its full delay in insertion. With the taps on the
port net itself, two BUFx4 brought insertion to 341 to 354 ps at SS, and
one left the scan_out paths 15 ps short at FF (runs 05 and 08).

8.3 Figures
-----------

The figures of run 24 are listed below, with run 09 at four lanes for
comparison. Insertion, skew, the port-register spread, the table margin
and the table clock edges come from the own clock check, and the slew and
the sign-off's port-register figure from its clocks check, both on the
sign-off's parasitics.

=============================================  =========  =========  =========  =========  ==============
Figure                                         SS         TT         FF         Run 09 SS  Limit
=============================================  =========  =========  =========  =========  ==============
clk insertion delay                            309.1 ps   238.4 ps   205.6 ps   306.8 ps   350 ps at SS
clk skew at register and macro pins            24.9 ps    20.8 ps    23.9 ps    17.9 ps    80 ps
clk port registers, spread (own check)         20.5 ps    15.1 ps    14.4 ps               25 ps target
clk port registers, farthest from the mean     12.5 ps    8.3 ps     8.4 ps     10.8 ps    53.3 ps
least lead of a table address register         +1.5 ps    -3.8 ps    -7.5 ps               0 at SS
table clock pin edge                           56.1 ps    39.1 ps    29.9 ps               60 ps at TT
clock-pin slew at TT (register pins)                      33.0 ps                          60 ps
=============================================  =========  =========  =========  =========  ==============

Every target of section 8.1 is met. At TT and FF the tables' clocks lead
their address registers by up to 8 ps, where setup has room to spare, and
every branch's mean lies within 5 ps of the others at SS. Run 18, with
LVT and RVT pads and the tables driven from their gates, read 311.1 ps of
insertion, table edges of 150 ps at TT and tables up to 27 ps ahead at FF.

9. Sizing
=========

9.1 Count
---------

The plan estimated 51,000 placed cells for its sizing rule. For six lanes
the estimate below replaced the four-lane one. The first six-lane
synthesis and layout (runs 13 and 18) give the counts beside it.

=================================================  ==========  ==============
Part                                               Estimate    Count
=================================================  ==========  ==============
six lanes, with their table interfaces             42,000      about 41,600
control, test, pair group and second write-back    3,000       about 3,230
total synthesized                                  45,000      44,841
tree, hold and repair buffers                      5,000       5,264
total placed and routed, without taps              50,000      50,105
=================================================  ==========  ==============

One lane synthesized alone gives 6,932 cells, and the control's figure is
the rest of the netlist. The tables count as 12 cells in the totals.

The scan chains stay 16. At four lanes they were 223 and 224 registers
long. Six lanes bring them to 347 and 348, 5,557 scan flip-flops, 0.29%
apart.

9.2 First count and the number of lanes
---------------------------------------

The first synthesis of the whole design at four lanes gave 30,054 cells,
3,625 registers and 55 clock gates. A build that kept the hierarchy put
each lane at about 7,000 cells when flattened and the control at about
2,000. The first signed-off layout (run 07) placed 33,260 cells, so a lane
costs about 7,800 placed cells with its share of the tree and repairs.

The counts for each allowed number of lanes are listed below. Five and six
lanes are projections from the four-lane layout, not builds.

======  ==============================  =================================
Lanes   Placed cells                    Distance from 51,000
======  ==============================  =================================
4       33,260 (run 07)                 17,740
5       about 41,000 (projection)       about 10,000
6       about 49,000 (projection)       about 2,000
======  ==============================  =================================

The first count rule calls for six lanes, so ``LANES`` is 6. Six lanes
need a second 128-bit write-back port, a half-quad register between the
ports and lanes 4 and 5, and two rows of tables. This specification was
revised for them (sections 1, 3, 5.3, 6 to 9), and the revision was
reviewed before its RTL (design review record, findings R19 to R21). The
four-lane block, signed off in run 09, placed 33,225 cells. The cell count
of six lanes is what the design needs, and no logic is added to reach
the estimate.

10. Test checks
===============

The final layout is also held to the checks below, which the sign-off
does not make. ``make check-own`` runs all of them, and each has a target
of its own. A check passes only when it has run to its end and found
nothing. A missing input, a line it cannot read, a tool that does not
start or a run past its time limit stops it with exit code 2, and a fault
found gives exit code 1. Both fail the target.

The checks, their inputs and their limits are listed below. The last two
hold rules of release 1.1, which every later release keeps, and are part
of ``make check-own`` for every release after 1.0.

======================  =========================  ==================================  ============================================
Target                  Script                     Inputs                              Limit
======================  =========================  ==================================  ============================================
``check-scan``          ``check_scan.py``          final netlist, scan chain file      chain lengths within 2%, a lockup latch
                                                                                       before every scan_out, every bit shifted
``check-mbist``         ``check_mbist.py``         final netlist                       IDCODE 0x15F75001 (release 1.1:
                                                                                       0x25F75001, release 2.0: 0x35F75001,
                                                                                       each later release its own),
                                                                                       BYPASS, MBIST fail bits exactly as
                                                                                       expected
``check-xprop``         ``check_xprop.py``         final netlist                       no unknown control output after reset
``check-slvt``          ``check_slvt.py``          final DEF and netlist               SLVT share at most 25%, and within the
                                                                                       layout target where one is set
                                                                                       (release 2.0: 20%)
``check-clock``         ``check_clock.tcl``        final DEF, parasitics               insertion delay at SS at most 350 ps,
                                                                                       skew at SS, TT and FF at most 80 ps,
                                                                                       table clock edges at TT at most 60 ps,
                                                                                       tables not ahead at SS, trunk on M6, M7
``check-capture``       ``check_capture.py``       final netlist, scan chain file,     every chain register unloaded as the
                                                   synthesized netlist                 synthesized netlist captures it, 48 patterns
``check-table-access``  ``check_table_access.py``  final netlist, scan chain file      no table enabled at a shift edge, none
                                                                                       written at launch, capture or after the
                                                                                       last load, 64 patterns
``report-scan-enable``  ``scan_enable_delay.tcl``  final DEF, SS parasitics            ``scan_en`` to every pin it reaches within
                                                                                       2.5 ns at SS, a gate on every table
======================  =========================  ==================================  ============================================

The checks read release 1.0 by default. ``NL_RELEASE=1.1`` and
``NL_RELEASE=2.0`` make them read that release's final netlist, layout
and sign-off parasitics and run its patched copies of the netlist benches
(sections 12 and 13), and the bad inputs of section 10.10 follow the same
variable. The settings that change are listed below. Any of them can also
be given on its own.

=====================  ================================  ====================================  =====================================
Variable               Release 1.0                       Release 1.1                           Release 2.0
=====================  ================================  ====================================  =====================================
``NL_FINAL``           ``build/sfu/final``               ``build/sfu_eco/final``               ``build/sfu_1ghz/final``
``NL_SPEF_DIR``        ``build/signoff/sfu/parasitics``  ``build/signoff/sfu_eco/parasitics``  ``build/signoff/sfu_1ghz/parasitics``
``NL_REFERENCE``       ``build/sfu/synth/sfu_synth.v``   ``build/sfu_eco/synth/sfu_synth.v``   ``build/sfu_1ghz/synth/sfu_synth.v``
``NL_TB``              ``tb``                            ``build/sfu_eco/src/tb``              ``build/sfu_1ghz/src/tb``
``NL_WORK``            ``build/nl``                      ``build/nl_eco``                      ``build/nl_1ghz``
``NL_SDC``             ``constraints/sfu_func.sdc``      ``constraints/sfu_func.sdc``          ``constraints/1ghz/sfu_func.sdc``
``NL_SHIFT_SDC``       ``constraints/sfu_shift.sdc``     ``constraints/sfu_shift.sdc``         ``constraints/1ghz/sfu_shift.sdc``
``NL_GATED_TABLES``    0                                 12                                    12
``NL_SLVT_TARGET``     none                              none                                  20
=====================  ================================  ====================================  =====================================

10.1 Netlist simulation
-----------------------

The simulation checks run the final netlist in four states from an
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
``clk``, ``rst_n`` and ``trst_n``. The runs are listed below.

=========  ===========================================================  ===========================
Run        Sequence                                                     Expected
=========  ===========================================================  ===========================
access     IDCODE after reset and after loading 0010, BYPASS with a     0x15F75001, tdi one stage
           16-bit pattern, MBIST request and reads until pending and    late, done set and every
           busy clear                                                   fail bit clear
fault b    for b = 0 to 3, every table whose index m has bit b set      done set, and fail[m] set
           reads bit 5 of word 17 as one, MBIST as above                exactly for those tables
=========  ===========================================================  ===========================

Release 1.1's copy of the bench expects 0x25F75001, the same code with
version 2. Release 2.0's copy expects 0x35F75001, with version 3, and runs
``clk`` at 1.0 GHz. The copies are otherwise the same.

Together the four fault runs give each of the twelve flags its own
pattern of four results, so a flag reported at the wrong position fails
at least one run. A single faulty table would not show two swapped flags.
The faults are placed by the macro model's ``+sram_fault`` texts, each
the netlist's instance name of one table with every character other than
letters and digits removed. The check stops when a text matches more or
fewer than one table.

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

The check runs at SS, TT and FF. At each corner it also gives every
branch's mean arrival and holds the port registers' spread and every
table's clock against its address registers (not earlier at SS). It
holds the edge at every table clock pin to 60 ps at TT, lists the
threshold voltage of every cell on the clk and tck trees, and holds a
branch that mixes threshold voltages to the targets of section 8.1 at
every corner. It reads every wire of the feed, trunk and early-tap nets
from the final DEF, and fails on any wire below M6 farther than 1 um from
a cell of its net, which leaves the vias and jogs into the pins.

10.7 Scan capture
-----------------

The capture check runs the final netlist through its scan pins as a
tester does, and compares what it unloads with the synthesized netlist,
whose registers have the same names. Each pattern loads a random state
into all 16 chains with ``scan_en`` high and ``clk`` at 100 MHz, each bit
inverted as the chain file gives from ``scan_in`` to its register.
``scan_en`` then falls while ``clk`` is low, and two ``clk`` pulses
1.0667 ns apart (1.0 ns in release 2.0) launch and capture. ``scan_en``
rises again, and the chains are unloaded while the next pattern is
loaded. The unloaded bit of each register is taken back through its
inversions to ``scan_out``.

The synthesized netlist has no chains. Its registers take the same state
at one ``clk`` edge with ``scan_en`` high, at which the model of every
chain register samples the wanted value in place of its data input. The
same two pulses follow, and its registers are then read directly. Every
chain register must be found in both netlists, and the flops off the
chains and the tables must be the same in both, or the check stops as
unable to run.

The state off the chains is brought to the same value in both netlists,
as listed below.

======================  ==================================================
State                   Value in both netlists
======================  ==================================================
reset synchronizers     ``rst_n`` and ``trst_n`` low for four cycles at the
                        start, then high
TAP registers           reset by ``trst_n``, with ``tck`` held low
clock gate latches      open while ``scan_en`` is high, then following
                        their enables
table contents          one random image, written into every table before
                        each launch
table read word         a random word for each table and pattern, set with
                        the contents
primary inputs          random for each pattern, applied before the launch
                        and held
======================  ==================================================

The tables are written again before each launch because shifting clocks
them with whatever enables the chains hold, so their contents after a
load differ between the two netlists. The run has 48 patterns from seed 1
(``NL_PATTERNS``). A register fails when its bit differs from the
synthesized netlist's in any pattern, or when either is unknown, and it
is reported with its chain, position and name. Every wrong bit is written
to ``mismatches.txt`` in the check's work folder, by pattern. The check
also fails when the capture changes no register of the synthesized
netlist, which would leave nothing compared. Primary outputs are not
compared.

10.8 Table access
-----------------

The table access check holds the rule of release 1.1 that scan shift
neither reads nor writes a table, and that no scan load makes a table
write in the launch and capture cycles or on the return to functional
operation (section 12.1). It drives the final netlist through its scan
pins as the capture check does, with the TAP held in Test-Logic-Reset as
the integration notes give for shift and capture (``trst_n`` and ``tck``
low, ``tms`` high). Its bench is added by release 1.1's patch of the
netlist benches. Release 1.0 runs it from release 1.1's copy, and release
2.0 from its own.

Each pattern loads a random state into all 16 chains with ``scan_en``
high and ``clk`` at 100 MHz. ``op_valid`` and then ``scan_en`` fall while
``clk`` is low, and a launch and a capture pulse follow 1.0667 ns apart
(1.0 ns in release 2.0).
``scan_en`` rises again, and the chains are unloaded while the next state
is loaded. After the last pattern one more state is loaded, ``rst_n`` and
``scan_en`` fall, and ``clk`` gives four edges with ``rst_n`` low and
eight after its release. ``rst_n`` is low for four shift cycles at the
start and high through the test. The other data inputs, ``op_valid``
included, take random values for each load, and the tables are filled
with random words once at the start, so that reads give known data.

Every load, the last one included, holds the registers below at zero,
each bit shifted in inverted as the chain file gives. A load that leaves
one of them set stops the check as unable to run.

==============================  ======================================================
Register                        Final netlist instance
==============================  ======================================================
intake head valid               ``u_intake.head_valid$_SDFF_PP0_``
intake next valid               ``u_intake.next_valid$_SDFF_PP0_``
MBIST busy                      ``u_mbist.busy_reg$_SDFFE_PP0P_``
MBIST active                    ``u_mbist.mbist_active_reg$_SDFFE_PP0P_``
==============================  ======================================================

Each table's ``ce_in`` and ``we_in`` are sampled at every rising edge of
its own clock pin. The accesses below fail the check, and each is counted
by table. An unknown level counts as high, because a tester cannot rule
it out.

========================  ===================================================================
Access                    Condition at the table's clock edge
========================  ===================================================================
enabled in shift          ``scan_en`` high and ``ce_in`` high or unknown
written at launch         the launch pulse, ``ce_in`` and ``we_in`` both high or unknown
written at capture        the capture pulse, ``ce_in`` and ``we_in`` both high or unknown
written after the last    any of the twelve edges after the last load, ``ce_in`` and
load                      ``we_in`` both high or unknown
========================  ===================================================================

The run has 64 patterns from seed 1 (``NL_ACCESS_PATTERNS``), so
22,624 shift edges, 64 launch and 64 capture edges and 12 edges after
the last load. A pass shows something only if the tables would otherwise
have worked in shift. When the netlist has table gates, the same patterns
are therefore run again on a copy in which every ``eco_scan_en_*``
inverter has its input tied low. That holds every gate open and gives
each table release 1.0's enable. The check fails when a table is never
enabled in shift in that run, or when a table's clock does not rise at
every shift edge. Release 1.0 has no gates, and its count comes from the
run itself. For each table the report gives the number of
``eco_table_quiet_*`` gates found within four cells ahead of ``ce_in``,
the shift edges, the edges at which the open gates enabled it, and its
accesses of each kind.

The check runs on release 1.0 too, where it must fail, since release 1.0
enables a table in shift whenever the chains hold an enabling state.

10.9 Scan enable delay
----------------------

``scan_en`` is held by case analysis in every sign-off mode, so the
sign-off does not time its own delay (section 12.3). The scan enable
report reads the final DEF, the slow corner's Liberty, the sign-off's SS
parasitics and the shift mode's constraints without the case analysis on
``scan_en``, whose input delay is set to zero. The port keeps the
constraints' driving cell, and the delay includes it. The tree is traced
from the port through buffers and inverters to every other input pin
that it reaches, which are the SE pins of every scan flop and clock gate
and, in releases 1.1 and 2.0, the ``scan_en`` side of every table gate.
The later of the rising and falling arrival at a pin is its delay.

The report lists the 20 latest pins and every table gate, and writes all
pins, worst first, to ``scan_enable_SS.rpt`` in its work folder. It fails
when a pin is later than 2.5 ns, or when a scan flop or clock gate has its
SE pin outside the tree. With ``NL_GATED_TABLES=12``, as releases 1.1 and
2.0 set it, it also fails when fewer than twelve tables have a gate that
``scan_en`` reaches, each gate being named for its lane and table (such as
``eco_table_quiet_3b``). Parasitics that leave a net of the tree without
wires, as those of another layout do, stop it as unable to run.

10.10 Bad inputs
----------------

Every check is seen to fail on the bad inputs below, which
``make check-own-cases`` runs. A case passes when its check reports a
fault (exit code 1) naming the expected item. The same target runs each
check on a missing netlist or DEF, the scan check on a chain file it
cannot read, the capture check on a chain entry that names no register,
the four-state, capture and table access checks with no time to run and
with a simulator that cannot start, and the scan enable report on a
missing SPEF, and expects each to stop as unable to run. The cases of
the table access check and the scan enable report run with
``NL_RELEASE=1.1`` or ``NL_RELEASE=2.0``, or alone with ``make
check-table-access-cases`` and ``make report-scan-enable-cases``. The
MBIST case of release 1.1's netlist runs with ``NL_RELEASE=2.0`` only, and
the SLVT target case wherever a layout target is set.

================================  =============  ==============================================
Case                              Check          Fault
================================  =============  ==============================================
bad_scan_enable_held.txt          scan           scan enable of one register held low
bad_scan_chains.txt               scan           one chain short by 2 of 12, one without its
                                                 output lockup
bad_mbist_stuck_read.txt          MBIST          read register bit of macro 2 stuck at one
bad_mbist_release11.txt           MBIST          release 1.1's final netlist, which reads
                                                 0x25F75001 where release 2.0's bench expects
                                                 0x35F75001
bad_xprop_reset.txt               four-state     shader reset synchronizer fed an unknown level
bad_slvt.def                      SLVT           three SLVT cells in eight
bad_slvt_target.def               SLVT           two SLVT cells in nine, under the limit and
                                                 over the 20% target
bad_clock_late_branch.tcl         clock          one leaf buffer of the tree made weak
bad_clock_early_table.tcl         clock          one table clocked ahead of its address
                                                 registers at SS
bad_clock_table_edge.tcl          clock          one table gate back to ICGx1 without its pin
                                                 buffer, edge over 60 ps at TT
bad_clock_mixed_branch.tcl        clock          lane 2's tap an RVT BUFx2, a mixed branch
                                                 over the port-register target
bad_clock_trunk_layer.tcl         clock          20 um of the trunk on M5
bad_capture_chain_swap.txt        capture        registers at positions 190 and 191 of chain 3
                                                 exchanged in the chain file
bad_capture_gate_closed.txt       capture        enable of lane 2's stage 5 clock gate held low
bad_table_access_release10.txt    table access   release 1.0's final netlist, whose tables are
                                                 enabled at about half of the shift edges
bad_table_access_enable_tied.txt  table access   ``ce_in`` of lane 2's table B tied high
bad_scan_enable_slow.tcl          scan enable    2.6 ns on every cell that the ``scan_en`` port
                                                 drives
bad_scan_enable_release10.txt     scan enable    release 1.0's layout, with twelve gated tables
                                                 expected
================================  =============  ==============================================

The netlist cases hold lines ``tie INSTANCE PIN VALUE``, which tie one pin
of a named register to 0, 1 or unknown in a copy of the final netlist.
The capture cases may also hold ``swap CHAIN POSITION POSITION``, which
exchanges two registers of a chain as the chain file is read, and
``rename CHAIN POSITION NAME``. The two release 1.0 cases and the
release 1.1 case hold no edit. Their comment lines name the files of that
release (``netlist:`` and ``chains:``, ``def:`` and ``spef:``), on which
the check is run whole.

11. RTL freeze
==============

The four-lane RTL was frozen at commit ddc4186, the last change to
``rtl/`` before the lane decision. The bench reached 100% of its lines and
branches, and the signed-off layout of run 09 was built from it, a die of
165.888 x 111.780 um (18,543 um2) around a core of 163.728 x 109.620 um.
The six-lane change of section 9.2 was the reason for the next change to
the RTL. The six-lane RTL was frozen at commit 8f25d43 for release 1.0,
and a later change needs a reason from a report, a review or a failing
test. Releases 1.1, 2.0, 3.0 and 3.1 change it only through their
patches (sections 12, 13.1, 14.1 and 15.1).

12. Release 1.1
===============

Release 1.1 keeps the tables idle in scan shift and raises the IDCODE
version to 2. It is built as an ECO on release 1.0's routed database.
The RTL and testbench of release 1.0 stay locked, and every change to them
is a patch in ``eco/``, which ``make eco-sources`` applies to a copy in the
build folder.

12.1 Function
-------------

Each table's chip enable becomes the release 1.0 enable AND NOT
``scan_en``. The macro reads or writes only while its chip enable is high,
so the write enable needs no gate. The macro's clock keeps running in
shift through its clock gate's test enable, so no register is clocked
differently and the clock tree is untouched. Scan shift therefore neither
reads nor writes a table, and the tables draw no access power in shift.
Where the layout gates a net that also feeds the table's clock gate and
read flag (section 12.2), nothing changes for them: in shift ``scan_en``
opens the clock gate and selects the read flag's scan input, and in every
other mode it is low.

In the launch and capture cycles ``scan_en`` is low and the tables work as
in release 1.0. A table is written when the intake applies a table write
or when the MBIST controller is active, so any register within two
``clk`` edges of either can write a table from a scan load. The review of
the ECO found the three cases below (design review record, R23).

==========================================  ==================================================
Loaded state                                Outcome
==========================================  ==================================================
intake's next valid bit set, a broadcast    the head becomes valid at the launch edge, and all
high half for table A in the next word      six A tables are written at the capture edge
MBIST busy register set, slot idle          MBIST starts at the launch edge, and word 0 of all
                                            twelve tables is written at the capture edge
MBIST controller active after the last      every table is accessed on the first edge after
unload                                      ``scan_en`` falls, and written when the loaded
                                            step is a write, even with ``rst_n`` low
==========================================  ==================================================

Every scan load, the last one included, must therefore hold the intake's
``head_valid`` and ``next_valid`` and the MBIST controller's ``busy_reg``
and ``mbist_active_reg`` at zero, and ``op_valid`` must stay low through
launch and capture, so that no packet is accepted there. The interface
document, section 9.2, gives these registers with their cells. Under
these rules the tables keep their contents through scan test and need no
reload after it. The read data register still takes the macro's output in
the capture cycle, so captured table data stays masked unless the test
program models the loaded table image.

Functional and MBIST operation do not change, since ``scan_en`` is low in
both. The IDCODE version field goes from 1 to 2, so release 1.1 reads
0x25F75001 where release 1.0 read 0x15F75001. The part number 0x5F75 and
the manufacturer field stay.

12.2 Implementation
-------------------

The ECO starts from release 1.0's final database. Ports, pins and their
order, the outline, the clock tree and the placement are frozen, and no
existing cell moves or is removed. Only the new cells are placed, in fill
sites near their nets, and only the nets they touch are rerouted.

The abstract of release 1.0 is detailed only where its metal is sparse,
which is beside the tables, at the die's edge and on the upper layers.
The net into each table's enable pin runs through the strip beside the
table, so a gate at the pin would reroute that net there and change the
abstract. The gate therefore goes ahead of the net's last driver, which
keeps the net and its wire as released: at the input of the hold or
repair buffer that drives six of the tables, and at the first input of
both AND terms of the AO32 cell that drives the other six. New cells stand
at least 2 um beyond a table's halo. The new wires are routed with an
obstruction over every place where release 1.0's abstract has no metal,
shrunk by 80 nm so that the released wires keep their spacing to it. The
ECO's own abstract is then held within release 1.0's on every layer, with
the same pins, and release 1.0's abstract is handed off for release 1.1.

==========================  ======================  ===========================================
Cells                       Count                   Place
==========================  ======================  ===========================================
two-input AND ahead of a    one at a buffer, two    beside the driver of the table's enable
table's enable driver       at an AO32, eighteen    net, in a fill site of the same threshold
                                                    voltage
inverter of ``scan_en``     one per table, twelve   beside its gates, fed from the nearest
                                                    buffer net of the ``scan_en`` tree that
                                                    has its polarity, never the port's own net
IDCODE bits 28 and 29       none                    the A inputs of the two bits' AO32 cells
                                                    are exchanged, and their OR2 takes bit 30
==========================  ======================  ===========================================

The IDCODE gates stay off the ``tdo`` path because ``tdo`` at FF holds
the block's worst setup slack (+25.2 ps, run 24). Extraction, timing
repair that only adds cells, the GDS merge and the hand-off views then
follow release 1.0's flow. ``make eco`` builds the ECO, and ``make
signoff`` builds and signs off release 1.0, the ECO and release 2.0
(section 13.6).

12.3 Budgets
------------

The worst chip-enable setup slack of release 1.0 at SS is +139.5 ps, in
the func, capture and mbist modes alike, at table A of lane 5. Where the
gate also feeds the table's clock gate and read flag, their worst setup
slack of release 1.0 is +107.7 ps (the clock gate of lane 1's table A and
the read flag of lane 5's table A). The AND gate costs about 20 to 30 ps,
which leaves about 80 ps at the least. On the ECO's layout the least
chip-enable setup slack at SS is +121.7 ps and the least of all enable
paths +90.3 ps (run 28).

``scan_en`` is held by case analysis in every mode, so no sign-off mode
times its path to the new gates. ``make report-scan-enable`` gives the
delay from the ``scan_en`` pin to every scan enable and every new table
gate at SS, which must be within a quarter of the shift period, 2.5 ns,
because ``scan_en`` falls while ``clk`` is low before the launch pulse.
On the ECO's layout it is at most 319.0 ps to a scan enable and 299.6 ps
to a table gate (run 30).

The ECO adds eighteen AND gates and twelve inverters, and the IDCODE
change adds no cell. The limit of 60 added cells leaves room for the
buffers that timing repair may add.

12.4 Sign-off
-------------

The ECO has its own sign-off configuration, ``sfu_eco``, whose design
file names the patched copies of the RTL and testbench. It has the same
limits as release 1.0, a frozen table that starts from release 1.0's final
database, and goals of its own, listed below.

===============================  ==============================
Goal                             Limit
===============================  ==============================
existing cells moved             none
cells added                      at most 60
===============================  ==============================

12.5 Tests
----------

No bench run is added. The sign-off allows 12 runs and the bench has 12,
and a run that raises ``scan_en`` would shift the chains of the final
netlist in the gate-level simulation (design review record, R22). The
tests of the ECO are listed below.

==============================  ==========================  ================================================
Test                            Run on                      Holds
==============================  ==========================  ================================================
bench, 12 runs                  patched RTL and testbench,  IDCODE 0x25F75001 in the existing runs, the
                                synthesized and final       address of every table read and every word of
                                netlists                    a table load
mutants                         patched RTL                 the sign-off's bars, and a surviving mutant of
                                                            the gate gets a test inside an existing run
equivalence                     ECO's final netlist         equal to the patched RTL after resynthesis,
                                                            with ``scan_en`` held at 0, so functional
                                                            mode only
``make check-table-access``     ECO's final netlist         over scan loads of random patterns that keep
                                                            the rules of section 12.1, no table's chip
                                                            enable high at any ``clk`` edge while
                                                            ``scan_en`` is high, and no table written at a
                                                            launch or capture edge
``make report-scan-enable``     ECO's final layout, SS      every delay of section 12.3 within 2.5 ns
==============================  ==========================  ================================================

The table-access check carries the shift behaviour, which equivalence
with ``scan_en`` held at 0 cannot prove. Its bad case is release 1.0's
final netlist, which must fail it, and it stops as unable to run on a
missing input as every check of section 10 does. The own checks of
section 10 run on the ECO's final netlist too, the TAP check reading
0x25F75001.

13. Release 2.0
===============

Release 2.0 runs ``clk`` at 1.0 GHz. The engine's next board pairs it
with 16 Gb/s GDDR6, whose pin rate over sixteen is 1.0 GHz, so one PLL
still serves both. It is release 1.1's logic laid out again for a period
of 1000 ps in release 1.0's outline and with the same pins, and the
engine's floorplan takes it unchanged. Releases 1.0 and 1.1 stay as
released and still rebuild byte for byte.

13.1 Function and identity
--------------------------

The RTL and testbench are release 1.1's, that is ``rtl/`` with
``eco/rtl.patch`` and ``tb/`` with ``eco/tb.patch``. The function, the
latencies and the cycle counts do not change. ``clk`` runs at 1.0 GHz in
the func, capture and mbist modes and at 100 MHz in shift, and ``tck``
stays at 50 MHz.

Release 2.0 is placed and its chains are stitched again, so its chains
and test patterns differ from release 1.1's. The IDCODE version field
goes from 2 to 3, because a tester and the chip's boot code must tell
the two releases apart. Release 2.0 reads 0x35F75001, and the part
number 0x5F75 and the manufacturer field stay. The testbench stays
locked, and release 2.0's patch of it changes the expected IDCODE and
nothing else (design review record, R25). ``make speed-sources`` applies
release 1.1's patches and then release 2.0's, listed below, to a copy in
``build/sfu_1ghz/src``.

============================  ===================================================
Patch                         Change
============================  ===================================================
``speed/rtl.patch``           IDCODE version field 3 in the TAP
``speed/tb.patch``            expected IDCODE 0x35F75001
``speed/tb_netlist.patch``    netlist benches with IDCODE 0x35F75001 and ``clk``
                              at 1.0 GHz, launch and capture 1.0 ns apart
============================  ===================================================

A further change to the RTL is allowed only where a path report shows
that no placement, threshold voltage or sizing fix reaches the path. It
must keep all stage counts, because the pair group is at its 10-cycle
latency limit, and it must pass the locked testbench with release 2.0's
patch.

13.2 Floorplan
--------------

The die, the pins and their order, the places and orientations of the
tables, the power grid and the bump array are release 1.0's (sections 6
and 7). Release 2.0's floorplan stage reads release 1.0's floorplan and
takes from it the die, rows, tracks and pins, the tables and their clock
gates at their places, the tap and end cells, and the soft keep-outs
under the channel mouths. Standard-cell placement, the clock tree below
its pre-placed trunk drivers (section 8.1), scan stitching, routing and
timing repair are done again for 1000 ps.

13.3 Budgets at 1.0 GHz
-----------------------

The corners, the 5% on-chip variation, the uncertainties (32 ps for
setup and 8 ps for hold) and the port budgets are given in picoseconds,
because they come from the flops and wires of the neighbouring blocks.
They do not change with the period. The clock targets and limits of
section 8.1, the layers and the drop limit of section 7, the 16 chains
within 2% and the outline goal of section 6.1 hold release 2.0
unchanged. Release 2.0's locked sign-off limits are release 1.0's with a
period of 1.0 ns in the func, capture and mbist modes.

A stage keeps the period less the items of section 5.1. They are listed
below at both clocks, with the on-chip variation taken as 5% of about
1000 ps at 1.0 GHz.

=====================================  ================  ================
Item                                   937.5 MHz (ps)    1.0 GHz (ps)
=====================================  ================  ================
period                                 1066.7            1000
setup uncertainty                      -32               -32
on-chip variation                      -55               -50
clock to output, LVT scan flip-flop    -75               -75
setup                                  -30               -30
logic and wire                         875               813
=====================================  ================  ================

A stage at 1.0 GHz holds about 810 ps of logic and wire, about 27 LVT
gate levels of 30 ps and about 62 ps less than at 937.5 MHz. A path of a
given layout keeps its delays and derates and loses the whole 66.7 ps of
period. Every path with less than 66.7 ps of setup slack at 937.5 MHz
therefore fails at 1.0 GHz unless it is made faster. The sign-off read
+30.4 ps on the worst functional path at SS on release 1.0's layout (run
24), which release 1.1 keeps, and +90.3 ps at the tables' read flag and
+121.7 ps at their chip enable on release 1.1's (run 28). At 1.0 GHz
these become about -36 ps, +24 ps and +55 ps. The lanes need closure,
and the tables' enables keep a margin. The chip-enable figure rests on
the tables' typical timing view and is an estimate.

An input keeps the period less its budget, the setup uncertainty and
about 45 ps of derates on the clock and data paths. An output keeps
T - 480 - 32 ps from its register's clock pin. The windows are listed
below at both clocks.

=========================================  =======  ===========  ===========  ===========================================
Path                                       Budget   937.5 MHz    1.0 GHz      Holds
                                           (ps)     (ps)         (ps)
=========================================  =======  ===========  ===========  ===========================================
rd_data to the lane's register             430      about 560    about 493    pin buffer, about 100 um of buffered wire,
                                                                              the pair group's four-way port select
op_valid, op_data, usage_mask              530      about 460    about 393    pin buffer and wire to a register at the pin
wb_*, op_ready, rd_grant, rd_reg,          480      554.7        488          clock to output, derates, logic, pin
rd_quad, from the register's clock pin                                        buffer
rd_grant, rd_reg, rd_quad after the        480      about 450    about 385    free-port decode, gating, field select
usage register
=========================================  =======  ===========  ===========  ===========================================

Of an output's 488 ps, about 390 ps remain after the clock to output and
the derates. The scan and TAP pins keep half the period of their clock,
and the early taps of section 8.2 stay as they are.

rd_grant, rd_reg and rd_quad are the outputs with logic behind the usage
register. The lowest and second-lowest free port are gated with the
groups' state, and the one-hot grant selects each granted port's
register and quad fields onto the 56 pins of rd_reg and rd_quad. These
two hang on the grant through a fan-out of 14 and a two-way select,
about two gate levels more than rd_grant, and their path was estimated
at about 510 ps against the 385 ps left (design review record, R24).
Placement gains nothing on this path, and the grant may not take a
second cycle. The free-port decode can instead move ahead of the usage
register, into the 393 ps window of the sequencer's inputs, which leaves
cycle 0 only the gating and the field select. It moves only if the first
timing at 1.0 GHz shows these outputs short. Run 34 shows them met
(section 13.4), and the decode stays where it is.

Release 1.1 has 5,764 SLVT cells of 50,061, 11.51% (run 30), and its
clock tree holds 1,151 of them (run 24), which the rebuilt tree takes
again. The specification's 25% limit allows about 12,500. The layout
holds the share under 20%, about 10,000, to leave room for the last
repair, which leaves about 4,250 cells free for the failing cones
(design review record, R27).

Power rises about 7% with the clock, and further with the leakage of the
added SLVT cells, from release 1.1's 48.45 mW at TT (run 30) to an
estimated 52 to 55 mW. The static drop rises with it to about 1.0%, far
under the 2.4% limit. Both are estimates on the tables' typical view
with 1.5 mW added to each table.

13.4 First timing at 1.0 GHz
----------------------------

Release 1.1's final layout was timed at 1.0 GHz on the parasitics of the
layout's extraction, in every mode at SS and FF, before any change
(``make speed-first``, run 34). The report counts the failing setup
endpoints by class, after the register or pin at which they end. The
func and capture modes read the same at SS, as listed below.

=======================  =========  ==========  ==========  ================================================
Class                    Endpoints  Worst (ps)  Total (ps)  Worst path
=======================  =========  ==========  ==========  ================================================
lane stage 5             15         -44.2       -329.3      lane 4's squarer, ``multiplier4`` to ``square5``
table address            1          -41.1       -41.1       ``operand3`` to table B's ``addr_in`` in lane 0
                                                            (estimate)
lane stage 6             71         -37.8       -850.2      table read word to ``sum6``
rd_data into lane 4      1          -31.7       -31.7       through the pair group's port select
lane stage 7             144        -30.9       -1635.9
lane stage 8             8          -18.1       -85.5
write-back registers     3          -12.9       -16.9       ``biased8`` into ``u_writeback.out_result``
all classes              243        -44.2       -2990.6
=======================  =========  ==========  ==========  ================================================

The failing endpoints lie in all six lanes, 36 to 43 in each, besides the
three write-back registers. The table address path ends at a macro pin,
and its figure is an estimate on the tables' typical view. The mbist mode
does not time that path, and at SS it reads 242 endpoints, worst
-44.2 ps and -2949.5 ps in total. No endpoint fails setup at FF in
any mode, nor in shift at SS. The worst hold slack is +10.2 ps at FF in
func, capture and mbist, +10.3 ps at FF in shift and +26.6 ps at SS.

The worst slack, -44.2 ps, lies close to the layout's own last report at
SS, +21.8 ps (run 24), less the 66.7 ps of period. The estimate of about
-36 ps in section 13.3 starts from the +30.4 ps of the sign-off's
extraction.

The output groups at SS in func all meet their budgets, as listed below.

=======================  ==================
Output group             Worst setup slack
=======================  ==================
rd_grant                 +107.5 ps
rd_reg, rd_quad          +76.5 ps
wb_*, op_ready           +76.5 ps
scan_out                 +77.4 ps
tdo                      +60.3 ps
=======================  ==================

The free-port decode therefore stays behind the usage register, and
release 2.0 changes the RTL only in its IDCODE (design review record,
R24).

The failing setup paths at SS in func pass through 6,088 cells, of which
502 are registers and 1,542 are SLVT already. About 4,546 cells would
have to change threshold voltage, against the about 4,250 that the 20%
target leaves free (section 13.3). SLVT alone on all failing cones does
not fit, which is why synthesis and placement at 1.0 GHz come first.

13.5 Closure
------------

Release 2.0 is closed by the means below, cheapest first. A later means
is taken only for the paths that the earlier ones leave failing.

=====  =====================================  ==============================================================
Step   Means                                  Bound
=====  =====================================  ==============================================================
1      synthesis and placement at 1.0 GHz     lane 4's cells under their column, where release 1.0's
                                              placement left them half a column west of it, the pair
                                              group's half-quad register in the middle of the south band,
                                              and a region for each lane column where the paths show wire
2      SLVT on the failing cones              share under the 20% layout target
3      sizing and buffering
4      useful skew                            only where a path report shows that it pays, within the
                                              insertion and skew limits of section 8.1, and not on the
                                              tables' clocks
5      retiming within a stage, in the RTL    the rule of section 13.1
=====  =====================================  ==============================================================

Short paths that take SLVT make hold at FF worse, and hold is
repaired at FF in every mode after each step of threshold voltage. The
tables' clocks are left out of useful skew because their fit, 1.5 ps
after their address registers at SS (section 8.3), would have to be
derived again, and that fit is an estimate on the tables' typical view.
Registers that synthesis moves, if any, are listed in the sign-off
configuration as retimed, each with its reason.

A target that three different, well-founded attempts miss stays pending
in the sign-off with its best figure and its cause. Release 2.0 then
goes on from its best routed database, and the project overview states
that it is not signed off.

Release 1.0's flow scripts and constraints are the base of release 1.1's
ECO and stay exactly as they are (design review record, R28). Release
2.0 has separate constraints for each mode in ``constraints/1ghz/``,
which set the period and read the common constraints, and a separate
floorplan stage (``flow/speed/floorplan.tcl``, section 13.2). Its global
routing stage is its own too (``flow/speed/global_route.tcl``): after the
repair on the global routes, SLVT cells with slack to spare go back to
LVT, most slack first, until 18% of the cells are SLVT, and a swap that
leaves less than 15 ps on the cell's paths or its drivers' is taken back.
Its repair round on the routed database first refits each table's clock
on extracted wires to at least 4 ps after its latest address register
(``flow/speed/eco_edits.tcl``). It runs release 1.0's other stage scripts
as they stand and gives them its settings through the stage hook
(``flow/speed/hooks.tcl`` and ``flow/speed/config.tcl``), which also lets
its chain tracer pass up to sixteen repeaters between two chain elements.
Synthesis runs at 1.0 GHz from release 1.0's script, and the layout is
built into ``build/sfu_1ghz``.

13.6 Sign-off and tests
-----------------------

Release 2.0 is signed off with the configuration ``sfu_1ghz``. It
includes release 2.0's locked limits and the settings common to all
releases, and it sets its modes at 1.0 GHz. Its design file names the
patched copies of the RTL and testbench, and its frozen table holds the
ports, pins, pin order and outline equal to release 1.0's final DEF. The
sign-off must give SIGNOFF PASS in every mode at SS and FF with its
figures recorded, and ``sfu`` and ``sfu_eco`` must still pass on the
same checkout.

The size check allows 1.5 times the limits' cell count. The locked
102,000 is a ceiling on synthesis, set as for release 1.0 at twice the
planned count, because synthesis settings alone move the count by half.
The placed count is reported against the 51,000 estimate of section 9.1
(design review record, R26).

The limits hold no bar on insertion delay or skew. The sign-off reports
a clock latency and skew figure, but that figure does not measure the
specification's insertion and skew, which count every register and macro
clock pin at SS and FF. The project's clock check of section 10.6 stays
the measure (design review record, C2).

No bench run is added. The bench runs of release 1.1 run on release
2.0's patched RTL and testbench, and the own checks of section 10 run on
release 2.0's final netlist and layout with ``NL_RELEASE=2.0``. The
tests are listed below.

==============================  ===============================  ===============================================
Test                            Run on                           Holds
==============================  ===============================  ===============================================
bench, 12 runs                  patched RTL and testbench,       release 1.1's runs, reading IDCODE 0x35F75001
                                synthesized and final netlists
``make speed-tb-diff``          patched testbench against        no difference other than the expected IDCODE
                                release 1.1's
scan shift                      final netlist, chain file        every bit of the 16 chains shifted (section
                                                                 10.2)
scan capture                    final netlist, chain file,       every chain register, launch and capture
                                synthesized netlist              1.0 ns apart
MBIST and TAP                   final netlist                    MBIST at 1.0 GHz under TAP control, IDCODE
                                                                 0x35F75001, release 1.1's netlist failing
four-state after reset          final netlist                    no unknown control output after reset
SLVT share                      final DEF and netlist            at most 25%, and under the 20% target
clock                           final DEF, parasitics            the limits and targets of section 10.6
table access                    final netlist, release 2.0's     the rules of section 10.8
                                chains
scan enable delay               final layout, SS parasitics      2.5 ns to each pin that ``scan_en`` reaches
floorplan and scan              floorplan and placed layout      outline and pins equal to release 1.0's power
                                                                 grid stage, whose die and pins its final DEF
                                                                 keeps, 16 chains within 2%
==============================  ===============================  ===============================================

Release 2.0's hand-off views are built by make into
``views/release_2.0``, and the views of releases 1.0 and 1.1 stay where
they are. ``make signoff`` from a clean checkout builds and signs off all
three releases. Continuous integration adds release 2.0's lock check, its
flow through placement, its early sign-off and the floorplan and scan
check.

The bench runs at 0.995 ns, within the sign-off's 1% of the period.
The testbench drops ``rst_n`` at an absolute 1 ns in its power-up, which
at a 1.0 ns period is the falling clock edge at which it checks that the
outputs are quiet, and gate-level runs from a random start read the
outputs there before the reset gating has acted (run 37). Each run gives
``+period_ns=0.995`` ahead of the sign-off's own, which the testbench
reads first.

13.7 Results
------------

Release 2.0 was closed by synthesis and placement at 1.0 GHz, SLVT back
to LVT after global routing, and the tables' clocks refitted on the
routed layout (runs 35 to 38). No region, useful skew or RTL change was
needed, and the worst functional path at SS is again lane 4's squarer,
with its slack in hand. The sign-off of run 38 passed in every mode at SS
and FF, and its figures and those of the own checks on its final netlist
are listed below.

=====================================  ==================================================
Figure                                 Release 2.0 (run 38)
=====================================  ==================================================
setup, func, capture and mbist         +16.6 ps at SS, +30.6 ps at FF
setup, shift                           +69.1 ps at SS, +30.6 ps at FF
hold, every mode                       +24.5 ps at SS, +9.6 ps at FF
workload power at TT                   50.82 mW (estimate), 48.45 mW for release 1.1
static drop, worst rail                0.97% (estimate)
SLVT share                             9,062 of 50,992 cells, 17.77%
clk insertion at SS, TT and FF         313.8, 239.9 and 202.1 ps
clk skew at SS, TT and FF              39.1, 22.6 and 18.4 ps
port register spread at SS             25.4 ps, against the 25 ps target
table clock after address registers    +3.4 ps at SS (estimate)
table clock edge at TT                 37.4 to 37.8 ps
chains                                 347 and 348 registers, 0.29% apart
``scan_en`` to a scan enable at SS     306.9 ps at worst
synthesized cells                      45,184 (sign-off count)
placed cells without taps              50,992, against the 51,000 estimate
=====================================  ==================================================

The port register spread misses the plan's 25 ps target by 0.4 ps at SS
and meets it at TT and FF (18.0 and 16.4 ps). The clock check measures
that target but does not enforce it, and no branch mixes threshold
voltages.

14. Release 3.0
===============

Release 3.0 is the compact derivative. The block is placed 96 times on
the chip, and release 1.0's outline was sized at 54% starting
utilization, so its standard cells fill less than half of the room left
beside the tables. The chip's cost-down derivative keeps the engine's
arrangement and the 937.5 MHz clock and takes a block whose die is 20%
smaller, which saves about 0.54 mm2 over the 96 blocks. Release 3.0 is
release 1.1's logic laid out again in that outline. Releases 1.0, 1.1
and 2.0 stay as released and keep rebuilding to their checksums.

14.1 Function and identity
--------------------------

The RTL and testbench are release 1.1's, that is ``rtl/`` with
``eco/rtl.patch`` and ``tb/`` with ``eco/tb.patch``. The function, the
latencies and the cycle counts do not change. ``clk`` runs at 937.5 MHz
in the func, capture and mbist modes and at 100 MHz in shift, and
``tck`` at 50 MHz, as in release 1.0.

Release 3.0 is placed and its chains are stitched again in a new
outline, so its chains and test patterns differ from those of every
earlier release. A tester and the chip's boot code tell the releases
apart by their IDCODE, so the version field goes to 4 and release 3.0
reads 0x45F75001. The part number 0x5F75 and the manufacturer field
stay. The testbench stays locked, and release 3.0's patch of it changes
the expected IDCODE and nothing else. ``make compact-sources`` applies
release 1.1's patches and then release 3.0's, listed below, to a copy in
``build/sfu_compact/src``, and ``compact/design.json`` names the patched
copies.

============================  ===================================================
Patch                         Change
============================  ===================================================
``compact/rtl.patch``         IDCODE version field 4 in the TAP, on release 1.1's
                              RTL
``compact/tb.patch``          expected IDCODE 0x45F75001
``compact/tb_netlist.patch``  netlist benches with IDCODE 0x45F75001
============================  ===================================================

No other RTL change is planned. A further change needs a path or
congestion report showing that no floorplan, placement or sizing fix
reaches the problem. It must keep every stage count and pass the locked
testbench with release 3.0's patch.

14.2 What stays and what changes
--------------------------------

The clocks, modes, corners, uncertainties and port budgets are release
1.0's, so release 1.0's constraint files serve unchanged. Release 3.0's
locked limits are release 1.0's with the die area goal at most 22,190
um2 (80% of 27,739 um2) in place of 27,740 um2. The outline is still a
1.5:1 rectangle with the 1.08 um core margin, and every port keeps
release 1.0's edge and its order along that edge, so the engine's wiring
keeps its topology and only the pin coordinates change.

What is kept and what is done again is listed below.

====================================================  ==================================================
Item                                                  Release 3.0
====================================================  ==================================================
function, clocks, modes, budgets, constraint files    release 1.0's
outline                                               1.5:1, smaller and fixed (section 14.3)
column order, table orientation, pin edges and order  release 1.0's
tables' places, pin coordinates                       done again (sections 14.4 and 14.5)
power grid                                            release 1.0's layers, widths and pitches over a
                                                      new bump array (section 14.6)
clock tree structure and targets                      section 8.1's
placement, clock tree, scan stitching, routing        done again
timing repair and the tables' clock fit               done again (section 14.7)
16 chains within 2%                                   kept
====================================================  ==================================================

Release 1.0's flow scripts and constraints stay exactly as they are.
Release 3.0 has a floorplan stage of its own,
``flow/compact/floorplan.tcl``, and settings of its own in
``flow/compact/config.tcl``. The stage hook, ``flow/compact/hooks.tcl``,
gives those settings to release 1.0's other stage scripts, which it runs
as they stand from the power grid to the repair round, and it centres
the bump array on the core (section 14.6). Release 1.0's floorplan script
derives its outline from the netlist and places the pins by the pin
placer, so release 3.0's repeats its track, table row, keep-out, tap and
table gate steps with a fixed outline and its own pin step, and release
1.0's stays as released. Synthesis runs at 937.5 MHz
from release 1.0's script and constraints, and the layout is built into
``build/sfu_compact``.

The settings that differ from release 1.0's are listed below by stage.

============  ================================  ====================  =======================
Stage         Setting                           Release 1.0           Release 3.0
============  ================================  ====================  =======================
floorplan     core                              sized at 54%          416 macro steps by 221
                                                                      row pairs, fixed
floorplan     least west band                   20 um                 14 um
floorplan     pins                              placed by edge        release 1.0's, moved
                                                                      along their edges
power grid    bump array                        half a pitch in from  four columns by two
                                                the core's corner     rows, centred
placement     global placement density          0.62                  0.70
repair        utilization limit, with tables    75%                   82%
============  ================================  ====================  =======================

14.3 Outline
------------

The core is fixed at 416 macro steps of 0.432 um by 221 row pairs of
0.54 um, 179.712 x 119.340 um, whatever the netlist. With the 1.08 um
margin the die is 181.872 x 121.500 um, 22,097 um2 against the 22,190
um2 goal. The floorplan reports the starting utilization and does not
target it.

The outline is not derived from the netlist because the rounding to
whole row pairs and macro steps would push a die sized from a slightly
larger netlist over the goal. At 68% of release 1.0's 6,161 um2 of cells
the derivation gives 221 row pairs by 416 steps, but from 6,205 um2
(0.7% more) it rounds to 222 row pairs, 181.872 x 122.040 um or 22,196
um2 (design review record, R29). Release 1.1's netlist already counts
1.2% more cells than release 1.0's.

The outline is compared with release 1.0's below. Release 1.1's placed
standard cells take about 7,200 um2.

============================================  ==================================  ==================================
Item                                          Release 1.0                         Release 3.0
============================================  ==================================  ==================================
die                                           203.040 x 136.620 um, 27,739 um2    181.872 x 121.500 um, 22,097 um2
core                                          200.880 x 134.460 um, 1.494:1       179.712 x 119.340 um, 1.506:1
starting utilization, release 1.0's netlist   54.0%                               about 68%
room beside the tables and their halos        about 17,000 um2                    about 11,500 um2
release 1.1's placed standard cells           about 42% of that room              about 63% of that room
placed cells and tables over the core         about 58%                           about 73%
depth under the two table rows                about 48 um                         about 33 um
============================================  ==================================  ==================================

14.4 Floorplan
--------------

The floorplan keeps release 1.0's topology, because it follows the data
flow (section 6.2). The two table rows stand against the north edge, one
column per lane in the order 0, 1, 4, 5, 2, 3 from west to east, with
table A above table B and both tables' pins facing the lane's channel.
The control band lies on the west edge, and the capture and write-back
registers along the south edge under their lanes.

A column is 63 macro steps, 27.216 um, so its channel is 10.496 um, and
8.34 um between the halos. That is the widest column that leaves the
west band its least width of 14 um. The band is 16.072 um wide. Its 90
grant and write-back pins on the south edge need 13 um at three M5
tracks, and the pin placer keeps 2 um clear of the die's corner. At 14
um the stretch from that keep-out to the band's east end holds 91 pin
places. At 64 steps the band would be 13.48 um with 88 places, and
release 1.0's least band of 20 um would stop the floorplan (design
review record, R32).

The columns are listed below. The tables sit at y = 78.384 um (table A)
and y = 35.280 um (table B), on the M4 track step, so the macro band is
85.1 um deep as before.

=================  ===========  ===========
Item               x (um)       Width (um)
=================  ===========  ===========
west band          1.080        16.072
lane 0 column      17.152       27.216
lane 1 column      44.368       27.216
lane 4 column      71.584       27.216
lane 5 column      98.800       27.216
lane 2 column      126.016      27.216
lane 3 column      153.232      27.216
east margin        180.448      0.344
=================  ===========  ===========

The south strip is a third shallower than release 1.0's and the channels
a fifth narrower, so each lane's first stages move further into its
channel. The halos (1.08 um), the soft keep-out 4.32 um deep under each
channel mouth and the tap cells' halo are release 1.0's. Each table's
clock gate stands in its channel on the row level with the table's clock
pin, its east side four sites short of the row's east end, as in release
1.0. The narrower channels put a tap cell on some of those places, and a
gate that would overlap a tap stands one site west of it.

14.5 Pins
---------

Every port stays on release 1.0's edge and in release 1.0's order along
it. The floorplan reads release 1.0's floorplan
(``build/sfu/pnr/1_floorplan.def``) and takes each group of pins in its
order along the edge. Each place is mapped linearly from release 1.0's
stretch onto the new one and put on the layer's tracks, and the pins are
then pushed apart to three tracks, forward and, where the stretch's end
is reached, back from it. The order therefore never changes, and only
the coordinates do. The stage stops when a group does not fit its
stretch or when the pin count differs from release 1.0's. The pin layers
and spacing stay release 1.0's (M4 on the west edge, M5 on the others,
at least three tracks apart) unless the pin access report shows a fault.

The groups and their stretches are listed below, with x measured from
the die's west edge and y from its south edge.

======  ========================================  ===============================  ===============================
Edge    Ports                                     Release 1.0 stretch (um)         Release 3.0 stretch (um)
======  ========================================  ===============================  ===============================
south   rd_data and write-back words of each      the lane's column, 29.808 wide   the lane's column, 27.216 wide
        lane column (section 6.3)                 from x = 22.768                  from x = 17.152
south   rd_grant, rd_reg, rd_quad, wb_valid,      up to the west band's east end   the same distances from the
        wb_reg, wb_quad                           at x = 22.768                    band's east end at x = 17.152
west    clk                                       y = 68.316, the middle           y = 60.732, the middle
west    usage_mask                                y = 4 to 16                      y = 4 to 16
west    op_valid, op_data, op_ready, rst_n        y = 70.31 to 132.62              y = 62.75 to 117.50
north   tck, trst_n, tms, tdi, tdo, scan_en       up to the west band's east end   the same distances from the
                                                  at x = 22.768                    band's east end at x = 17.152
north   scan_in[k], scan_out[k]                   x = 22.768 to 201.960            x = 17.152 to 180.792
======  ========================================  ===============================  ===============================

The south edge holds release 1.0's 858 pins in a core 21.2 um narrower.
The span of each column's pins, as the mapping places them, is listed
below.

======================  ======  ==========================  ======================  ====================
Column                  Pins    Release 1.0 span            Release 3.0 span        Release 3.0 pitch
======================  ======  ==========================  ======================  ====================
west band               90      x = 9.948 to 22.764         x = 4.332 to 17.148     as release 1.0's
lanes 0 to 3, each      160     27.6 um, 0.144 or 0.192 um  25.2 um                 0.144 or 0.192 um
                                apart
lanes 4 and 5, each     64      27.4 um, 0.432 or 0.480 um  25.0 um                 0.384 or 0.432 um
                                apart
======================  ======  ==========================  ======================  ====================

Every data port keeps a buffer of its own at the pin.

14.6 Bumps and power grid
-------------------------

The bumps keep the chip's 50 um array, VDD and VSS alternating. Over
release 3.0's core the array has four columns and two rows, four bumps
of each net where release 1.0 had six, and it is centred on the core.
The bump centres lie at x = 15.936, 65.936, 115.936 and 165.936 um and y
= 35.750 and 85.750 um in die coordinates. The first is 14.856 um and
34.670 um from the core's lower-left corner, where release 1.0's was 25
um in both. VDD stands where column plus row is even, counted from 0 at
the first bump. The top level must place the block so that its first
bump centre falls on a bump of the chip's array, and the integration
notes state that offset.

The farthest point of the core, its north-west corner, lies about 73.5
um from a VDD bump (release 1.0: about 79 um), but most of the table A
row lies above the upper bump row. Each feed point carries about 1.6
times release 1.0's current and the power per unit area rises by about a
quarter, so the drop is expected to rise from 0.93% to about 1.5% or
more, under the 2.4% limit. The grid's layers, widths and pitches stay
those of section 7 unless the drop map calls for more, most likely over
the table A row.

The sign-off's feed points are the M9 straps of each net under each
bump's 16 um pad. Release 3.0's stand in
``signoff/sfu_compact_bumps.toml``, written by ``signoff/bump_sources.py
--centred 4x2`` from release 3.0's final DEF. Release 1.0's stood in the
sign-off settings that every release shares, where nine VDD and seven
VSS points would lie off release 3.0's core. They now stand in
``signoff/sfu_bumps.toml``, which releases 1.0, 1.1 and 2.0 include, so
their feed points and drop do not change (design review record, R30).

14.7 Clock, timing and repair
-----------------------------

The trunk, its midpoint feed, the pre-placed table drivers, the padding
of the shallow branches and the targets of section 8.1 stay. The trunk
is about 21 um shorter, so insertion should fall. The tables' clock fit
to their address registers is derived again on the new layout, and the
repair round refits each table's clock on extracted wires as release
2.0's does (``flow/speed/eco_edits.tcl``). Useful skew is not used on
the tables' clocks.

Denser placement shortens the wires but leaves repair less room. Release
1.1's worst functional path, lane 4's squarer (+30.4 ps at SS), is the
one to watch. The repair steps' utilization limit counts the tables, as
the floorplan check's placed figure does. Release 1.1's cells and the
tables read (7,201 + 8,427) / 21,447 = 72.9% of this core before any
repair. Release 1.0's limit of 75% would leave about 450 um2 for repair,
and a limit taken from the density beside the tables (about 63%) would
stop every repair step at once (design review record, R34). The limit is
therefore 82%, which leaves about 1,960 um2 for repair, and the
floorplan check's placed bound follows it. SLVT is held under 20% in the
layout, as for release 2.0, against the 25% limit.

14.8 Closure order and floorplan acceptance
-------------------------------------------

The floorplan is closed first, at global placement and global route,
then timing by placement, threshold voltage, sizing and buffering, as in
section 13.5. A floorplan is judged on its congestion map and
global-route overflow, channel by channel and in the south strip, before
any timing work.

Every six-lane layout on record ended global routing after repair with
one overflowed gcell edge near the top of a table B (usage 12 against
11) and then routed with no violation. A floorplan is therefore accepted
when its overflow after repair stays at that level, a few isolated gcell
edges, and detailed routing ends with no violation (design review
record, R31). Where the map shows a hot spot, the floorplan is changed
at its cause (column pitch, channel width, halo and channel-mouth
blockage, the west band's width, or a region for the pair group's port
select) and judged again at placement. The run records give each trial's
overflow and detailed-route violations.

A die area that three different, well-founded floorplans miss stays in
the pending list. The die is then grown in steps until a layout closes,
and that release carries the area goal as pending with its figure and
the cause.

14.9 Sign-off and tests
-----------------------

Release 3.0 is signed off with the configuration ``sfu_compact``
(``signoff/sfu_compact.toml``). It includes release 3.0's locked limits,
the modes at 937.5 MHz, the settings common to all releases and its own
feed points. Its design file names the patched copies of the RTL and
testbench. Its frozen table starts from release 1.0's final DEF and
keeps ``ports`` and ``pin_order``, the edge of every port and its order
along that edge (design review record, R33). The outline and pin
coordinates are new and are not frozen. The sign-off must give SIGNOFF
PASS in every mode at SS and FF with its figures recorded, and ``sfu``,
``sfu_eco`` and ``sfu_1ghz`` must still pass on the same checkout.

The project's floorplan check runs with release 3.0's settings on its
floorplan and placed layout. It holds the pin sides, the 1.5:1 outline,
the keep-outs and the chains as for the earlier releases, reports the
starting utilization of the fixed core, and bounds the placed figure by
the repair limit of section 14.7. The order of the pins along each edge
is left to the sign-off's frozen check, which already makes it.

No bench run is added. The bench runs of release 1.1 run on release
3.0's patched RTL and testbench, and the own checks of section 10 run on
release 3.0's final netlist and layout as for release 2.0, at 937.5 MHz
and with IDCODE 0x45F75001. The tests are listed below.

==============================  ===============================  ===============================================
Test                            Run on                           Holds
==============================  ===============================  ===============================================
bench, 12 runs                  patched RTL and testbench,       release 1.1's runs, reading IDCODE 0x45F75001
                                synthesized and final netlists
testbench diff                  patched testbench against        no difference other than the expected IDCODE
                                release 1.1's
frozen ports and pin order      final DEF against release        every port on release 1.0's edge and in its
                                1.0's final DEF                  order along it
die area                        final DEF                        at most 22,190 um2
static drop                     final layout, release 3.0's      at most 2.4% on each rail
                                feed points
scan shift                      final netlist, chain file        every bit of the 16 chains shifted (section
                                                                 10.2)
scan capture                    final netlist, chain file,       every chain register, launch and capture
                                synthesized netlist              1.0667 ns apart
MBIST and TAP                   final netlist                    MBIST at 937.5 MHz under TAP control, IDCODE
                                                                 0x45F75001
four-state after reset          final netlist                    no unknown control output after reset
SLVT share                      final DEF and netlist            at most 25%, and under the 20% target
clock                           final DEF, parasitics            the limits and targets of section 10.6
table access                    final netlist, release 3.0's     the rules of section 10.8
                                chains
scan enable delay               final layout, SS parasitics      2.5 ns to each pin that ``scan_en`` reaches
floorplan and scan              floorplan and placed layout      pin sides, 1.5:1 outline, keep-outs, placed
                                                                 utilization at most 82%, 16 chains within 2%
utilization and density         final DEF                        utilization over the core with the tables,
                                                                 and the standard cells' density in the room
                                                                 beside them, reported
==============================  ===============================  ===============================================

Continuous integration adds release 3.0's lock, design, bench, coverage
and mutant checks, the testbench diff with its bad inputs, and its flow
through placement with the floorplan and scan check and its early
sign-off (``make compact-early``). The hand-off views of release 3.0 are
built by make into a folder of their own, and the integration notes say
what a top level must change: the die, the pin coordinates, the bump
offset of section 14.6, the IDCODE and the chains. ``make signoff`` from
a clean checkout builds and signs off all four releases.

The own checks' bad inputs of release 3.0 are those of release 2.0, with
release 2.0's final netlist (IDCODE 0x35F75001) as the earlier release's
netlist of the MBIST and TAP check, and a clock branch of mixed threshold
voltage on lane 1, since lane 2's branch on this layout holds no port or
address register. The floorplan check adds a core one macro step wider,
columns of 64 steps that leave a 13.48 um west band, cells past the
utilization limit and a table clock gate 20 um from its table, which the
routed layout's check must also fail.

14.10 Results
-------------

Release 3.0 closed on its first floorplan (run 41), was signed off in run
42 but for its record, and signed off with its figures recorded in run 43
at commit 645c627. A clean checkout rebuilt it byte for byte and signed it
off with the release bars beside the three earlier releases (run 44). The figures below are run 43's unless named otherwise.

=====================================  ======================  ======================
Figure                                 Release 3.0             Release 1.1 (run 30)
=====================================  ======================  ======================
die                                    22,097 um2              27,739 um2
core                                   21,447 um2              27,010 um2
starting utilization                   68.01% (run 41)         54.0%
utilization of the routed core         73.52%                  58.41%
standard cells beside the tables       61.4% of 11,743 um2     about 42%
global-route overflow after repair     4 gcell edges (run 41)  1 gcell edge
detailed-route violations              0 (run 41)              0
setup, func, capture and mbist, SS     +33.6 ps                +30.4 ps
setup, shift, SS                       +64.8 ps                +59.8 ps
setup, every mode, FF                  +29.2 ps                +25.2 ps
hold, every mode, SS                   +25.1 ps                +26.2 ps
hold, every mode, FF                   +9.7 ps                 +9.2 ps
workload power, TT (estimate)          48.18 mW                48.45 mW
static drop, VDD and VSS (estimate)    1.17%, 0.94%            0.93%
SLVT share                             11.16%                  11.51%
clk insertion at SS                    300.6 ps                309.1 ps
clk skew at SS, TT and FF              27.7, 18.4, 17.9 ps     24.9, 20.8, 23.9 ps
port registers' group at SS            23.2 ps                 20.5 ps
tables after their address, SS         at least +2.7 ps        at least +1.5 ps
placed cells without taps              50,073                  50,061
wire length                            281,537 um              286,193 um
=====================================  ======================  ======================

The worst setup path at SS runs through a lane's squarer, as in release
1.1 (lane 2's on this layout). The worst drop on VDD lies on the north
edge of the table A row, about 34 um above the upper bump row, and the
grid keeps the layers, widths and pitches of section 7.

15. Release 3.1
===============

Release 3.1 is the base of the cost-down chip, which places the block 96
times. A logic fault found after the base masks are made can be mended
cheaply only by a change of metal and via shapes, and only where the base
layers already hold unused gates to wire in. Releases 1.0 to 3.0 hold
none, since every placed cell other than the fill, decap and tap cells is
in use. Their IDCODE version is also a constant that synthesis folds into
the TAP's capture logic, so a metal-only change could not show a tester
that it was made. Release 3.1 is release 3.0 with spare cells spread over
every standard-cell region and a version field that metal alone can
change, laid out again in release 3.0's outline with release 3.0's pins.
Releases 1.0 to 3.0 stay as released and keep rebuilding to the checksums
of run 44.

The spares are added in the layout and not in the RTL, whose every cell
still serves the function. They serve the chip's repair, so every figure
of release 3.1 counts them apart from the design's cells. The placed count
set against the 51,000 estimate of section 9.1, the SLVT share and the
stuck-at universe each state how many spares they include or leave out.

15.1 Function and identity
--------------------------

The function, the latencies and the cycle counts are release 3.0's.
``clk`` runs at 937.5 MHz in the func, capture and mbist modes and at
100 MHz in shift, and ``tck`` at 50 MHz.

Release 3.1 is placed and its chains are stitched again with the spare
flip-flops, so its chains and test patterns differ from release 3.0's.
The IDCODE version field goes to 5, and release 3.1 reads 0x55F75001. The
part number 0x5F75 and the manufacturer field stay. The four version bits
are no longer a constant but come from revision cells in the layout
(section 15.6). The testbench stays locked, and release 3.1's patch of it
changes the expected IDCODE and nothing else. ``make spares-sources``
applies release 1.1's patches, then release 3.0's and then release 3.1's,
listed below, to a copy in ``build/sfu_spares/src``, and
``spares/design.json`` names the patched copies.

============================  ===================================================
Patch                         Change
============================  ===================================================
``spares/rtl.patch``          IDCODE version field from the revision cells of
                              ``sfu_revision``, set to 5, on release 3.0's RTL
``spares/tb.patch``           expected IDCODE 0x55F75001
``spares/tb_netlist.patch``   netlist benches with IDCODE 0x55F75001
============================  ===================================================

No other RTL change is planned. A further change needs a report showing
that no layout fix reaches the problem, and it must pass the locked
testbench with release 3.1's patch.

15.2 What stays and what changes
--------------------------------

The clocks, modes, corners, uncertainties and port budgets are release
3.0's, so release 1.0's constraint files serve unchanged. Release 3.1's
locked limits are release 3.0's, with the die area at most 22,190 um2, and
those of the metal-only rehearsal (section 15.8) are the same.

What is kept and what is done again is listed below.

======================================================  ==================================================
Item                                                    Release 3.1
======================================================  ==================================================
function, clocks, modes, budgets, constraint files      release 3.0's
outline, every pin's shape, layer and place             release 3.0's
tables' places and orientations                         release 3.0's
floorplan regions (west band, channels, south strips)   release 3.0's
power grid, bump array and feed points                  release 3.0's
spare groups and revision cells                         added (sections 15.3 to 15.6)
placement, clock tree, scan stitching, routing          done again with the spares in place
timing repair and the tables' clock fit                 done again, as for release 3.0
16 chains within 2%                                     kept, with the spare flip-flops
======================================================  ==================================================

Release 3.0's flow scripts and settings stay exactly as they are. Release
3.1 has settings and a stage hook of its own in ``flow/spares``, with
stages of its own that place the spare groups and stitch the chains with
their flip-flops. It runs release 3.0's floorplan stage and release 1.0's
other stage scripts as they stand, and it builds into
``build/sfu_spares``.

15.3 Spare groups
-----------------

A spare group of ``clk`` holds the twelve cells below and a tie-low cell
that holds every input of the group other than the clock and scan pins.
The flip-flops are the scan flip-flop that the design's registers use, in
LVT. The logic gates are SLVT in the groups of the lane columns' channels
and of the south strips, where a fix would land in a datapath cone, and
LVT in the west band. Every output is left open.

=====================  ===========  =====  ===================================
Instance suffix        Cell         Count  Threshold voltage
=====================  ===========  =====  ===================================
``dff0``, ``dff1``     SDFHx1       2      LVT
``inv0``, ``inv1``     INVx1        2      SLVT in the channels and south
                                           strips, LVT in the west band
``buf0``               BUFx4        1      as the inverters
``nand0``, ``nand1``   NAND2x1      2      as the inverters
``nor0``, ``nor1``     NOR2x1       2      as the inverters
``aoi0``               AOI22x1      1      as the inverters
``oai0``               OAI22x1      1      as the inverters
``xor0``               XOR2x1       1      as the inverters
``tielo``              TIELOx1      1      LVT
=====================  ===========  =====  ===================================

Groups of ``tck`` stand beside the TAP's registers, in addition to those
of ``clk``. Placement puts the TAP at the north end of lane 1's channel,
next to its pins, and its TDO register at the north-east corner of the
west band, so each of these holds one. Their two flip-flops are DFFASRHQNx1 in LVT, the cell of
the TAP's own registers, whose asynchronous set and reset a TIEHIx1 cell
(``tiehi``) holds inactive. Their logic gates and tie-low cell are those
of a ``clk`` group, in LVT. Like the TAP's registers, these flip-flops
stay off the chains.

A group of ``clk`` is named ``spare_clk_NN`` and a group of ``tck``
``spare_tck_NN``, with NN its number. Each cell's instance is the group's
name followed by the suffix (``spare_clk_07_nand1``), and the checks find
the spares by these names.

15.4 Placement of the groups
----------------------------

The groups are spread so that every register and clock gate of the design
lies within 15 um of a spare group on its own clock and in its own
region. The regions are the west band, the channel of each lane column
and the south strip under each column. The rule is counted for ``clk``
and ``tck`` apart, because a ``tck`` flip-flop cannot stand in for a
``clk`` register, so the MBIST controller at the north end of the west
band needs a ``clk`` group near it whatever ``tck`` groups stand there.
About 45 to 60 groups meet the rule, 540 to 720 cells or about 1.1 to
1.4% of the placed cells.

The sinks of each region and clock span a box, which is cut into the
fewest equal cells whose half diagonal stays within 13.5 um, 1.5 um short
of the rule, since detailed placement and the lockup latches still move
the sinks. A cell that holds no sink takes no group. Within its cell a
group goes to the free place, on a 1.08 um grid, that keeps every corner
of the cell within reach and has the least placed cell area within 3 um
of it, so that the groups keep off the crowded gcells, which run 41's
congestion map found in channel 2 above all.

The groups are placed after global placement and before detailed
placement, on legal sites of two rows, and every cell is fixed there. The
gates and tie cells are marked dont_touch at once, so that no later step
removes or resizes them. The flip-flops are marked once the chains are
stitched through them, since the mark also stops the stitch, then freed
for the clock tree and fixed and marked again once it is built (section
15.5).

15.5 Chains and clock
---------------------

The spare flip-flops of ``clk`` are stitched into the 16 chains with the
design's registers, in placement order and with lockup latches by the
same rules, and their data input stays on the group's tie. A later fix
then moves only the data input and the output, and the flip-flop it takes
is loaded and observed by scan test like any other. With about 100 spare
flip-flops the chains hold about 353 to 355 registers each, still within
2% of each other.

A spare flip-flop's clock pin joins the ``clk`` port net before the tree
is built, so the tree builder takes it as a sink of an ungated leaf and
balances it with the design's registers. A spare on a clock gate's output
would be clocked only while that gate is enabled. The tree builder stops
on a fixed flip-flop, so the spare flip-flops are left free through the
clock tree stage and fixed after it.

The branch padding of section 8 balances each branch by the mean of all
its registers, and with the spare flip-flops in the lane branches the
port registers' group came to 26.7 ps at SS (run 48), over its 25 ps
target. Release 3.1's tree stage therefore fits that group after the
padding and ahead of repair: the buffer or clock gate next to the latest
port register, or one of the two above it, is sized one step stronger, or
the one next to the earliest one step weaker, one step at a time, while
the group narrows, the skew over every register and table does not widen,
and no table comes closer to its address registers than the padding's 3
ps. The trunk, taps, pads and the tables' gates are not touched, and no
table clock is moved on purpose (run 51).

15.6 Revision cells
-------------------

Each of the four version bits, IDCODE bits 28 to 31, is driven by a tie
cell of its own, and a tie cell of the other value abuts it. Both cells
are fixed and marked so that neither synthesis nor the layout folds the
bit or removes the unloaded cell. The bit's net runs from the driving
cell to the capture input of the IDCODE register, which keeps the bit as
a data input. The four pairs stand in one row beside the TAP, one site between
pairs, in the TAP's own region (the north end of lane 1's channel).

Changing a bit moves one connection on M1 or M2 from the driving cell's
output to the abutting cell's output, and no base layer changes. Every
fix with spares touches M1 and M2 too, since the cells' pins are on M1,
so the revision adds no mask to such a fix. A fix made only on higher
layers pays for those two masks.

Version 5 is 0101. The pairs are listed below. The cell of the other
value is ``u_other`` in the same scope as the driving cell.

====  ===================================================  =======  ============  =========
Bit   Driving cell                                         Kind     Release 3.1   Rehearsal
====  ===================================================  =======  ============  =========
28    ``u_tap.u_revision.g_bit[0].g_high.u_drive``         TIEHIx1  1             0
29    ``u_tap.u_revision.g_bit[1].g_low.u_drive``          TIELOx1  0             1
30    ``u_tap.u_revision.g_bit[2].g_high.u_drive``         TIEHIx1  1             1
31    ``u_tap.u_revision.g_bit[3].g_low.u_drive``          TIELOx1  0             0
====  ===================================================  =======  ============  =========

15.7 Budgets
------------

A group takes about 1.8 um2. The figures that the spares move are listed
below against release 3.0's.

==========================================  =====================  ================================
Figure                                      Release 3.0 (run 43)   Release 3.1, planned
==========================================  =====================  ================================
spare groups                                none                   about 45 to 60, 540 to 720 cells
spare cell area                             none                   about 80 to 110 um2
standard cells' density beside the tables   61.4%                  about 62.3%
placed cells and tables over the core       73.52%                 about 74%, under the 82% repair
                                                                   limit
clock sinks added                           none                   about 100
clk insertion at SS                         300.6 ps               under 350 ps
clk skew at SS, TT and FF                   at most 27.7 ps        under 80 ps
SLVT share                                  11.16%                 about 11.8%, against the 20%
                                                                   target
workload power at TT (estimate)             48.18 mW               0.3 to 0.5 mW more
static drop, VDD (estimate)                 1.17%                  near 1.2%
==========================================  =====================  ================================

About 300 of the spare gates are SLVT, which gives the rise in the SLVT
share. The repair limit and the floorplan check's placed bound of section
14.7 keep room above these figures, and the grid stays release 3.0's.

A spare gate wired into a path adds about 27 ps at SS, and a detour of up
to 30 um brings the cost to about 40 ps. A metal-only change cannot
resize a cell, change its threshold voltage or add a buffer, so a fix
with spares needs about 40 ps of setup slack at SS on its path. The
lanes' stage 5 and stage 7 cones have less on release 3.0's layout
(+23.8 and +31.5 ps at worst, run 41), and a fix there takes a
base-layer change. Hold at FF (+9.7 ps at worst, run 43) can be padded
with the spare inverters and buffer.

15.8 Metal-only rehearsal
-------------------------

Once release 3.1 is signed off, the metal-only ECO flow is tried on its
final database before the base is taken for the chip. The rehearsal is
not a release. A scripted stage makes the three changes below, each by
metal and via shapes alone, and keeps the function but for the version.

====================  =====================================  ==============================================
Change                Cells                                  Rule
====================  =====================================  ==============================================
version 5 to 6        revision pairs of bits 28 and 29       bit 28 from 1 to 0, bit 29 from 0 to 1, IDCODE
                                                             0x65F75001
buffer substitution   a spare BUFx4 in channel 2             takes over the loads of an existing buffer in
                                                             channel 2, its input cut off the group's tie
register clone        a spare flip-flop in a lane's south    clones a lane register and takes over part of
                      strip                                  its loads, on a path with at least 40 ps of
                                                             setup slack at SS
====================  =====================================  ==============================================

Only the touched nets are routed again, and every other net is held as
routed, so that neither their neighbours nor the clock trunk on M6 and
M7 move. Extraction, the GDS and the views follow into a build folder of
their own. No repair is allowed, so timing judges the used spares as
placed.

The rehearsal's RTL is release 3.1's at version 6, and its testbench
patch changes only the expected IDCODE, to 0x65F75001. Its configuration,
``sfu_metal``, has the locked limits of ``sfu_spares`` and runs the whole
sign-off. Its frozen table holds the base layers, ports, pins and outline
equal to release 3.1's final database, and every metal and via layer that
the changes do not need. The sign-off's DRC checks a draw of the die's
windows, so further draws run until every window that holds a changed
shape has been checked, and ``make metal-drc-windows`` reports them.

The stage script stays as the metal-only ECO flow of later releases. The
rehearsal's run record gives the changed nets, the changed layers and the
slack on each changed path.

15.9 Sign-off and tests
-----------------------

Release 3.1 is signed off with the configuration ``sfu_spares``
(``signoff/sfu_spares.toml``). It includes release 3.1's locked limits,
the modes at 937.5 MHz, the settings common to all releases and release
3.0's feed points (``signoff/sfu_compact_bumps.toml``). Its design file
names the patched copies of the RTL and testbench. Its frozen table starts
from release 3.0's final DEF and keeps ``ports``, ``pins``, ``pin_order``
and ``outline``, because release 3.1 takes release 3.0's place on the
cost-down chip. The sign-off must give SIGNOFF PASS in every mode at SS
and FF with its figures recorded and the release bars, and ``sfu``,
``sfu_eco``, ``sfu_1ghz`` and ``sfu_compact`` must still pass on the same
checkout.

The own checks of section 10 run on release 3.1's final netlist and
layout as for release 3.0, at 937.5 MHz, with IDCODE 0x55F75001 and with
chains that carry the spare flip-flops. Release 3.0's final netlist, which
reads 0x45F75001, is the bad input of the MBIST and TAP check. The SLVT
share, the placed count and the density beside the tables are reported
with and without the spares.

The spare check, ``make spares-check``, reads the final DEF and netlist
and holds the rules below.

===================  ==================================================================
Item                 Rule
===================  ==================================================================
groups               count and kinds of every group by region and threshold voltage,
                     as section 15.3 gives
reach                every register and clock gate within 15 um of a group on its own
                     clock and in its own region
inputs               every input other than the clock and scan pins on the group's tie
outputs              every output open
``clk`` flip-flops   on the ``clk`` tree from an ungated leaf, and on the 16 chains
``tck`` flip-flops   set and reset on the tie-high cell, off the chains
revision pairs       four abutting pairs beside the TAP, each bit's net from its
                     driving cell to the IDCODE register, values 0101
===================  ==================================================================

Its bad inputs are a layout with one region stripped of its groups, a
spare input left floating and a netlist in which synthesis folded the
version bits. Like the checks of section 10, it fails when it cannot run.

The stuck-at estimate leaves the spare gates out of its fault universe,
since their faults cannot be observed through open outputs, and gives
their count. The spare flip-flops are on the chains and stay in it.

The tests are listed below.

==============================  ===============================  ===============================================
Test                            Run on                           Holds
==============================  ===============================  ===============================================
bench, 12 runs                  patched RTL and testbench,       release 1.1's runs, reading IDCODE 0x55F75001
                                synthesized and final netlists
testbench diff                  patched testbench against        no difference other than the expected IDCODE
                                release 3.0's
frozen ports, pins, pin order   final DEF against release        equal to release 3.0's
and outline                     3.0's final DEF
die area                        final DEF                        at most 22,190 um2
static drop                     final layout, release 3.0's      at most 2.4% on each rail
                                feed points
scan shift                      final netlist, chain file        every bit of the 16 chains shifted, spare
                                                                 flip-flops included
scan capture                    final netlist, chain file,       every chain register, spare flip-flops
                                synthesized netlist              included, launch and capture 1.0667 ns apart
MBIST and TAP                   final netlist                    MBIST at 937.5 MHz under TAP control, IDCODE
                                                                 0x55F75001, release 3.0's netlist failing
four-state after reset          final netlist                    no unknown control output after reset
SLVT share                      final DEF and netlist            at most 25%, and under the 20% target
clock                           final DEF, parasitics            the limits and targets of section 10.6, with
                                                                 the spare flip-flops among the sinks
table access                    final netlist, release 3.1's     the rules of section 10.8
                                chains
scan enable delay               final layout, SS parasitics      2.5 ns to each pin that ``scan_en`` reaches
floorplan and scan              floorplan and placed layout      as for release 3.0 (section 14.9)
spares                          final DEF and netlist            the rules above
stuck-at estimate               final netlist, chain file        spare gates left out and counted
rehearsal sign-off              ``sfu_metal``                    SIGNOFF PASS with no repair, base layers and
                                                                 unneeded metal and via layers frozen
rehearsal MBIST and TAP         rehearsal's final netlist        IDCODE 0x65F75001, release 3.1's netlist
                                                                 failing
rehearsal DRC windows           ``sfu_metal``'s DRC draws        every window with a changed shape checked
==============================  ===============================  ===============================================

The hand-off views of release 3.1 are built by make into
``views/release_3.1``. The integration notes give the spare groups'
places and kinds, the revision pairs' places, the change for each bit and
the slack that a fix with spares needs. ``make signoff`` from a clean
checkout builds and signs off all five releases and the rehearsal.

15.10 Results
-------------

Release 3.1's first trial (run 46) met the floorplan's acceptance rule
with the spares in it, 2 overflowed gcell edges after repair and no
detailed-route violation, but global-route repair took the SLVT share to
22.4%. Release 2.0's SLVT recovery brought it back to 11.8% (run 47), and
that layout was signed off in run 48 with the port registers' group at
26.7 ps, over its 25 ps target. The fit of section 15.5 narrowed the group
(run 51), and that layout was signed off with its figures recorded in run
52. The figures below are run 52's and those of the own checks on its
final netlist, beside release 3.0's (run 43).

=====================================  ======================  ======================
Figure                                 Release 3.1             Release 3.0
=====================================  ======================  ======================
spare groups, clk and tck              55 and 2                none
spare cells, area                      743, 101.5 um2          none
worst distance to a group, clk, tck    13.00 um, 13.16 um      -
starting utilization                   68.00% (run 46)         68.01%
utilization of the routed core         74.34%                  73.52%
standard cells beside the tables       62.85% of 11,743 um2    61.4%
                                       (61.99% without the
                                       spares)
global-route overflow after repair     6 gcell edges (run 51)  4 gcell edges
detailed-route violations              0                       0
setup, func, capture and mbist, SS     +37.5 ps                +33.6 ps
setup, shift, SS                       +47.7 ps                +64.8 ps
setup, every mode, FF                  +18.6 ps                +29.2 ps
hold, every mode, SS                   +24.0 ps                +25.1 ps
hold, every mode, FF                   +9.4 ps                 +9.7 ps
workload power, TT (estimate)          49.01 mW                48.18 mW
static drop, VDD and VSS (estimate)    1.21%, 0.99%            1.17%, 0.94%
SLVT share, all cells                  11.86%                  11.16%
SLVT share, design cells alone         11.08%                  11.16%
clk insertion at SS                    315.8 ps                300.6 ps
clk skew at SS, TT and FF              32.3, 24.0, 24.1 ps     27.7, 18.4, 17.9 ps
port registers' group at SS            22.2 ps                 23.2 ps
tables after their address, SS         at least +6.4 ps        at least +2.7 ps
chains                                 354 and 355 registers,  347 and 348 registers
                                       110 spare flops
placed cells without taps              50,263 and 743 spares   50,073
wire length                            293,271 um              281,537 um
=====================================  ======================  ======================

The thinnest setup margin is ``tdo`` at FF. The port registers' group
meets the 25 ps target of section 8.1 at SS (19.8 ps at TT and FF). The
spares cost about 0.8 mW and 4.2% of wire length against release 3.0,
more than the 0.3 to 0.5 mW estimated in section 15.7. The rehearsal's
results are given in its run record (run 53).

16. Release 3.1.1
=================

Release 3.1.1 repairs two faults of the reset logic that releases 1.0 to
3.1 share, and times at sign-off the paths that the MBIST-active register
starts. It is release 3.1's RTL with the repair, laid out again by
release 3.1's flow in release 3.1's outline and with release 3.1's pins,
and it takes release 3.1's place on the cost-down chip. Releases 1.0 to
3.1 and the metal-only rehearsal stay as released and keep rebuilding to
the checksums of run 54.

16.1 Faults
-----------

The two faults and the untimed paths are listed below. Both faults can
overwrite table words silently, and no release before 3.1.1 is free of
them.

==========================  ==================================================  =============================
Case                        Fault in release 3.1                                Interface rule broken
==========================  ==================================================  =============================
TAP reset with no ``clk``   The clk side copies the request synchronizer's      section 8.2: a TAP reset
edge inside ``trst_n``      output into its answer toggle while it sees the     never starts an MBIST run
                            TAP reset, through T2. With no ``clk`` edge inside
                            ``trst_n``, the synchronizer still holds the old
                            request at T2, so the request and answer differ
                            at T3 and a whole March C- run starts.
``rst_n`` falling late in   The apply term of a configuration packet holds      sections 7.1 and 8.1: a
a table write's apply       the shader reset, which asserts between edges. The  shader reset leaves the
cycle                       tables' chip enable, write enable, address and      tables and the MBIST
                            clock-gate enable change as soon as ``rst_n``       status unchanged
                            falls, within the macro's 50 ps setup window of
                            the next edge. The MBIST status registers take
                            ``abort``, ``refuse`` and ``mbist_clear``, each
                            an AND with the same reset, and can resolve apart.
MBIST-active register at    Every sign-off mode holds the register constant     the requirements: setup and
sign-off                    by case analysis, so its switching at the start     hold in every mode at SS
                            and end of a run, into all twelve macros and their  and FF
                            clock gates, was timed only by the layout flow's
                            constraints.
==========================  ==================================================  =============================

16.2 Repair
-----------

The repair changes two RTL files and the IDCODE. ``make repair-sources``
applies release 1.1's, 3.0's and 3.1's patches and then the repair's,
listed below, to a copy in ``build/sfu_repair/src``, and
``repair/design.json`` names the patched copies.

============================  =========================================================
Patch                         Change
============================  =========================================================
``repair/rtl.patch``          ``sfu_mbist``: the shader reset through a register
                              (``reset_seen``) for the run state, the run events and
                              the status, no March access while it is set, and the
                              answer toggle at 0 while the TAP reset is seen.
                              ``sfu_intake``: the apply term with a registered copy
                              of the reset in place of the reset. ``sfu_tap``:
                              version field 7.
``repair/tb.patch``           expected IDCODE 0x75F75001, and the tests of section 16.4
``repair/tb_netlist.patch``   netlist benches with IDCODE 0x75F75001
============================  =========================================================

The MBIST controller's run state, its run events and its status now take
the shader reset from one register, so that all of them resolve at the
same edge, the second after ``rst_n`` falls, and a reset that falls close
to an edge can no longer leave them apart. In the cycle between the two
edges the March C- sequence accesses no table, so a run that the reset
ends writes no further word. A request taken at any of the first three
edges at which ``rst_n`` is sampled high is refused, and one taken from
the fourth on starts the run, one edge later than in release 3.1.

While the TAP reset is seen, the controller's answer toggle takes 0, the
value that the TAP reset gives the request toggle in the TAP, wherever it
would copy the request synchronizer: when the status is cleared, and when
a run ends or is ended. The two toggles then agree however many ``clk``
edges fall inside ``trst_n``, also when a run ends at T1 or T2, and a
request made before the TAP reset is withdrawn.

A configuration packet in its apply cycle is applied at the edge where the
reset is first sampled, as any other cycle's packet is. The reset asserts
between edges and reaches the queue's registers at different times, so at
that edge a valid bit may miss it and the next packet become the head,
while the holding registers are cleared. The apply term therefore holds a
registered copy of the reset (the intake's own ``reset_seen``), which
holds off any packet in the cycle after that edge. By the second edge
every register has taken the reset. No signal that reaches a table's chip
enable, write enable, address or clock gate then depends on the reset
between edges. The holding and mode registers, which the reset clears,
still take the reset as before, and the holding registers' low half of
the write data changes only after the first edge, when no table is
written.

No other RTL change is made. The register count rises by two (the two
``reset_seen`` registers), which join the chains.

16.3 Layout and constraints
---------------------------

Release 3.1.1 runs release 3.1's stage scripts, settings and stage hooks
unchanged, with its own netlist, in ``build/sfu_repair``. Its spare
groups, revision pairs and chains are placed and stitched again by those
stages. Its layout constraints equal release 3.1's and lie in
``constraints/repair`` beside its four mode files. These are release
1.0's modes with the MBIST-active register left free in each, so that the
sign-off times every path the register starts, at SS and FF, as it
switches. The register lies on a chain and shifts in shift mode too. No
exception is added.

Release 3.1.1 is signed off with the configuration ``sfu_repair``
(``signoff/sfu_repair.toml``), which includes its locked limits (release
3.1's), its modes (``signoff/sfu_repair_modes.toml``), the settings
common to all releases and release 3.0's feed points. Its frozen table
starts from release 3.1's final DEF and keeps ``ports``, ``pins``,
``pin_order`` and ``outline``.

16.4 Tests
----------

The testbench's patch adds the checks below to existing runs. Each but
the March's idle cycle fails on release 3.1's RTL and passes on release
3.1.1's, and ``make repair-bench-cases`` holds both outcomes for every run
named in ``tests/cases/repair_before_*.txt``. Release 3.1 ends a run at
the reset's first edge and passes the March's check too, so ``make
repair-bench-patch-cases`` holds it with an RTL patch that drops the
March's mask.

=========================================  ==============================================
Check                                      Holds
=========================================  ==============================================
TAP reset with ``clk`` stopped low         after a finished run, no run starts,
throughout ``trst_n``                      ``op_ready`` stays high, the status reads
                                           clear and results come from the loaded tables
TAP reset shorter than a ``clk`` period,   the same
between two edges
TAP reset whose T1, T2 or T3 is a run's    no second run, the status cleared after T1
last edge                                  and kept after T2 and T3
request taken at the third and the fourth  refused at the third, started at the fourth
edge after ``rst_n`` is released
shader reset in a running March            no table accessed at the second edge after
                                           ``rst_n`` falls
``rst_n`` falling 30 ps before the edge    no table's chip enable, write enable or
that ends a high half's apply cycle        address changes before that edge, the write
                                           lands whole, and no other word changes
=========================================  ==============================================

The own checks of section 10 and the spare check of section 15.9 run on
release 3.1.1's final netlist and layout as for release 3.1, with IDCODE
0x75F75001 and release 3.1's final netlist as the MBIST and TAP check's
bad input. ``make check-reset-reach`` reads the final layout and fails
when the shader reset's synchronizer reaches a table pin, a table clock
gate or an MBIST status register without a register between, or when a
table's write enable does not lie behind the intake's registered reset.
Release 3.1's final layout is its bad input. ``make report-register-slack``
gives the setup and hold slack of every path from the MBIST-active
register in the mbist mode at SS and FF, under release 3.1.1's mode file
and under release 3.1's, which times none.

16.5 Results
------------

The first repair (run 55) showed both faults on release 3.1 with the new
tests and passed the sign-off's timing groups, and its review added R48
to R52 (review record, section 3). The second repair was laid out again
and signed off with its figures recorded and the release bars in run 56.
The figures below are run 56's and those of the own checks on its final
netlist, beside release 3.1's (run 52).

=====================================  ======================  ======================
Figure                                 Release 3.1.1           Release 3.1
=====================================  ======================  ======================
spare groups, clk and tck              55 and 3                55 and 2
spare cells, area                      757, 103.4 um2          743, 101.5 um2
starting utilization                   68.04%                  68.00%
utilization of the routed core         74.19%                  74.34%
global-route overflow after repair     2 gcell edges           6 gcell edges
detailed-route violations              0                       0
setup, func, capture and mbist, SS     +29.4 ps                +37.5 ps
setup, shift, SS                       +60.0 ps                +47.7 ps
setup, every mode, FF                  +25.5 ps                +18.6 ps
hold, every mode, SS                   +24.8 ps                +24.0 ps
hold, every mode, FF                   +9.1 ps                 +9.4 ps
MBIST-active register, worst setup     +214.3 ps (SS)          not timed
and hold                               +25.3 ps (FF)
exceptions                             9                       10
workload power, TT (estimate)          48.97 mW                49.01 mW
static drop, VDD and VSS (estimate)    1.21%, 0.99%            1.21%, 0.99%
SLVT share, all cells                  11.81%                  11.86%
clk insertion at SS                    311.3 ps                315.8 ps
clk skew at SS, TT and FF              28.3, 26.5, 27.7 ps     32.3, 24.0, 24.1 ps
port registers' group at SS            12.2 ps                 22.2 ps
tables after their address, SS         at least +2.3 ps        at least +6.4 ps
chains                                 354 and 355 registers,  354 and 355 registers,
                                       110 spare flops         110 spare flops
placed cells without taps              50,524 and 757 spares   50,263 and 743 spares
wire length                            292,570 um              293,271 um
=====================================  ======================  ======================

The thinnest setup margin is again ``tdo`` at FF, and the tables' margin
at SS, an estimate on their typical view, is the thinnest clock figure.

17. Release 2.0.1
=================

Release 2.0.1 brings the repair of section 16 to the two chips in release
1.0's outline. It is release 2.0's RTL with the repair, laid out again by
release 2.0's flow at 1.0 GHz in release 1.0's outline and with release
1.0's pins, pin order, table places, power grid and bumps, and it is
signed off twice: at 1.0 GHz under release 2.0's limits and at 937.5 MHz
under release 1.1's. It takes the place of both releases. Releases 1.0
to 3.1.1 and the metal-only rehearsal stay as released.

17.1 Chips and releases
-----------------------

The chips and the release that each takes are listed below.

=================================  ====================  =============  ==============================
Chip                               Release before        Release now    Sign-off configuration
=================================  ====================  =============  ==============================
release 1.0's outline, 937.5 MHz   1.1 (views in         2.0.1          ``sfu_eco_repair``
                                   ``views/``)
release 1.0's outline, 1.0 GHz     2.0                   2.0.1          ``sfu_1ghz_repair``
cost-down chip, 937.5 MHz          3.1                   3.1.1          ``sfu_repair``
=================================  ====================  =============  ==============================

Release 2.0's RTL is release 1.1's but for the IDCODE, and releases 1.1
to 3.1 leave the intake and the MBIST controller as release 1.0 has them.
So both faults of section 16.1 stand in releases 1.1 and 2.0 with the
causes given there, and one layout with the repair carries the logic of
both chips. It is laid out at 1.0 GHz, which holds it at 937.5 MHz too;
its second sign-off holds it to release 1.1's limits and mode files.

17.2 Repair
-----------

``make speed-repair-sources`` applies release 1.1's and release 2.0's
patches and then the repair's, listed below, to a copy in
``build/sfu_1ghz_repair/src``. ``speed_repair/design.json`` names the
patched copies for the 1.0 GHz configuration and
``speed_repair/design_eco.json`` for the 937.5 MHz one, which differ in
the clock and the bench's period.

==================================  =========================================================
Patch                               Change
==================================  =========================================================
``speed_repair/rtl.patch``          release 3.1.1's hunks of ``sfu_mbist`` and ``sfu_intake``
                                    (section 16.2), unchanged; ``sfu_tap``: version field 8
``speed_repair/tb.patch``           release 3.1.1's testbench patch (section 16.4), with the
                                    expected IDCODE 0x85F75001
``speed_repair/tb_netlist.patch``   netlist benches with IDCODE 0x85F75001
==================================  =========================================================

After the patches, ``sfu_intake.v`` and ``sfu_mbist.v`` equal release
3.1.1's byte for byte. No other RTL change is made; the register count
rises by the two ``reset_seen`` registers, which join the chains.

17.3 Layout and constraints
---------------------------

Release 2.0.1 runs release 2.0's make rules, stage scripts, settings and
stage hooks unchanged, with its own netlist, in ``build/sfu_1ghz_repair``
(``make speed-repair-layout``). Its layout constraints equal release
2.0's and lie in ``constraints/1ghz_repair`` beside the 1.0 GHz sign-off's
four mode files. ``constraints/eco_repair`` holds the 937.5 MHz mode
files. Both sets are release 2.0's and release 1.1's modes with the
MBIST-active register left free in each, as in section 16.3, and add no
exception. No ECO round or metal change was made for release 2.0.1, so no
such script of it stands outside the build.

Both configurations start their frozen table from release 1.0's final
DEF and keep ``ports``, ``pins``, ``pin_order`` and ``outline``, include
release 1.0's bump array, and list their own views under
``[[rebuilt]]``. The hand-off is made twice from the one layout
(``make speed-repair-handoff``): at 1.0 GHz into
``views/release_2.0.1_1ghz`` and at 937.5 MHz into
``views/release_2.0.1_937mhz``, through a build folder of its own whose
layout, synthesis and sources are links to the layout's. The abstract,
chains, TAP table and shift models of the two sets are equal, and their
functional models differ in rounding only.

17.4 Tests
----------

The checks of section 16.4 run in release 2.0.1's bench at both clocks.
``make speed-repair-bench-cases`` holds each case of release 3.1.1 to fail
on release 1.1's RTL at 937.5 MHz and on release 2.0's at the 1.0 GHz
bench period, and to pass on release 2.0.1's at both, and ``make
speed-repair-bench-patch-cases`` holds the March's mask (testbench
document, section 10).

The own checks of section 10 run on release 2.0.1's final netlist with
the 1.0 GHz sign-off's parasitics and IDCODE 0x85F75001, with release
2.0's final netlist as the MBIST and TAP check's bad input, and release
2.0's floorplan check and bad inputs hold it to release 1.0's power grid
stage. ``make speed-repair-check-reset-reach`` runs release 3.1.1's
reset reach check on its final layout, with release 2.0's final layout as
the bad input, and ``make speed-repair-register-slack`` times the
MBIST-active register's paths on both sign-off runs, under the repair's
mode files and under those of the release that each replaces.

17.5 Results
------------

Release 2.0.1 was laid out once, signed off with its figures recorded
(run 57) and signed off with the release bars (run 58). The figures below
are those runs' and those of the own checks on its final netlist, beside
release 2.0's (run 38) and release 1.1's (runs 24 and 29), in ps where no
unit is given.

=====================================  ===============  ===============  ===============  ===============
Figure                                 2.0.1, 1.0 GHz   2.0              2.0.1, 937.5     1.1
                                                                         MHz
=====================================  ===============  ===============  ===============  ===============
setup, func, capture and mbist, SS     +28.5            +16.6            +71.5 (tdo;      +25.2 (every
                                                                         registers        mode)
                                                                         +95.2)
setup, shift, SS                       +71.5            +69.1            +71.5
setup, every mode, FF                  +32.0 (tdo)      +30.6            +32.0 (tdo)
hold, every mode, SS                   +22.9            +24.5            +22.9            +26.2
hold, every mode, FF                   +9.1             +9.6             +9.1             +9.2
MBIST-active register, worst setup     +118.9 (SS),     not timed        +185.6 (SS),     not timed
and hold                               +20.3 (FF)                        +20.3 (FF)
exceptions                             9                10               9                10
workload power, TT (estimate)          50.94 mW         50.82 mW         49.02 mW         48.45 mW
static drop, VDD and VSS (estimate)    0.97%, 0.67%     0.97%            0.94%, 0.65%     0.93%
SLVT share                             17.78%           17.77%           17.78%           11.52%
clk insertion at SS                    302.9            313.8            302.9            309.1
clk skew at SS, TT and FF              31.6, 18.2,      39.1, 22.6,      same             24.9, 20.8,
                                       16.8             18.4                              23.9
port registers' group at SS            21.7             25.4             21.7             20.5
tables after their address, SS         at least +3.5    at least +3.4    same
chains                                 347 and 348      347 and 348      same             347 and 348
wire length                            277,120 um       281,491 um       same             286,193 um
=====================================  ===============  ===============  ===============  ===============

Blank cells were not recorded for that release; a single figure of
release 2.0 or 1.1 is its worst rail or mode. The 937.5 MHz sign-off
reads the same layout and parasitics, so its hold, clock and layout
figures equal the 1.0 GHz ones. At both clocks the worst setup is
``tdo`` at FF (+32.0 ps), whose budget is half the ``tck`` period, and
in shift mode ``tdo`` at SS (+71.5 ps).
