.. ============================================================================
.. test_coverage.rst : stuck-at coverage of random scan patterns
.. ============================================================================

================================================
Transcendental slot: stuck-at coverage estimate
================================================

1. Design
=========

Every ``clk`` register of ``sfu`` except the two reset synchronizers is a
scan flop (SDFH, output QN only) on one of 16 chains of 347 or 348 cells,
5,557 in all, with lockup latches between clock branches and before each
``scan_out``. Clock gates take ``scan_en`` on their test pin. The twelve
coefficient tables are black boxes to the tester and are tested by the
MBIST. The TAP and its registers run on ``tck`` and are off the chains.

This document estimates the stuck-at coverage that random scan patterns
give over that logic, with one launch and capture cycle a pattern. It is
an analysis for the hand-off and sets no target. The figures are from the
final netlist and chain file of run 18 (flow of commit 5663277, netlist
SHA-256 c8c22b01..., chain file 676531d0...), estimated with
``scripts/fault_sample.py`` of commit 8864c75 (``make
coverage-estimate``). The run is recorded in run 20.

2. Method
=========

A pattern loads every scan flop with a random value, drives the inputs for
one capture edge of ``clk`` and unloads the chains. The model of each part
of the block is listed below.

=========================  ==================================================
Part                       Model
=========================  ==================================================
scan flops                 pseudo inputs, random, and pseudo outputs, read
                           as their QN after the capture edge
primary inputs             random, except the test pins below
test pins in capture       scan_en 0, rst_n 1, trst_n 0, tck 0, tms 1,
                           tdi 0, clk low before the edge
primary outputs            observed before the edge, scan_out not observed
clock gates                the latch holds ENA or SE at the edge, so a
                           register behind a closed gate keeps its load
tables                     outputs unknown (X), inputs not observed
registers off the chains   the state that four shift cycles leave, from an
                           unknown start with every scan flop unknown
lockup latches             transparent while clk is low
cell functions             the kit's Liberty, RVT at TT (the function is
                           the same in every flavour and corner)
=========================  ==================================================

Values are simulated on two rails (known one, known zero), so an unknown
from a table or from an unreset TAP register stays unknown through the
logic. A fault is detected when a scan flop or an observed output shows a
known value in the good circuit and the other known value with the fault.
Each fault is simulated event by event from its site, 64 patterns a word.
A fault that reaches a register off the chains is also run through the
four shift cycles, so that a stuck reset synchronizer input, for example,
shows in the capture.

Treating the tables' read data as unknown is the conservative choice. The
data at the capture edge is the read of the last shift edge, at an address
and with enables that the shifting chains set, and during shift the
tables may be written. A tester can only rely on it when the pattern
generator follows the tables through shift, which random patterns do not.

3. Sample
=========

The fault universe is stuck-at 0 and stuck-at 1 on every connected pin of
every standard cell, uncollapsed. The tables' own pins are left to the
MBIST, and fill, tap and decap cells have none. The sample and the
patterns are set as below.

==========================  ===============================================
Item                        Value
==========================  ===============================================
universe                    405,294 faults on 202,647 pins of 50,093 cells
sample                      4,000 faults, drawn without replacement, seed 1
simulated                   3,841, the rest sit on clock nets
patterns                    4,096 random, seed 1
run time                    45 s with 4 workers, 20 faults cross-checked
==========================  ===============================================

4. Estimate
===========

The coverage of the sample is given below with its 95% interval (Wilson).
The chain test (a flush of the chains before the patterns) is not
simulated. The faults it finds by construction, in the clk tree, the shift
path and the scan enable network, are counted as detected in the second
line. The third line sets aside the faults that no pattern can detect
(joined inputs, section 5, and pins that drive nothing).

=========================================  ========  ========  ================
View                                       Detected  Coverage  95% interval
=========================================  ========  ========  ================
capture alone                              3,074     76.85%    75.52 to 78.13%
capture and chain test                     3,437     85.92%    84.81 to 86.97%
capture and chain test, of 3,859 testable  3,437     89.06%    88.04 to 90.01%
=========================================  ========  ========  ================

Coverage grows slowly with the pattern count, as below, which shows
logic that resists random patterns rather than logic that no pattern can
reach.

========  ========  ========
Patterns  Detected  Coverage
========  ========  ========
64        2,787     69.67%
256       2,934     73.35%
1,024     3,025     75.62%
4,096     3,074     76.85%
16,384    3,129     78.22%
========  ========  ========

The whole universe, run once as a check, gave 76.57% in capture and
85.47% with the chain test, inside the sample's intervals.

The same sample and patterns on the final netlist of run 24, whose clock
tree has more pads and table clock buffers, are listed below. Every
figure lies inside the intervals of run 18's.

=========================================  ========  ========  ================
View, run 24                               Detected  Coverage  95% interval
=========================================  ========  ========  ================
capture alone                              3,072     76.80%    75.47 to 78.08%
capture and chain test                     3,435     85.88%    84.76 to 86.92%
with a table bypass                        3,553     88.83%    87.81 to 89.76%
=========================================  ========  ========  ================

5. Undetected faults
====================

The 926 faults of the sample that capture does not detect fall into the
classes below, taken in the order listed, each fault in the first class
that fits.

=============================================  ======  =====  ==============
Class                                          Faults  Share  Found by
=============================================  ======  =====  ==============
clk tree and register clock pins               156     3.9%   chain test
scan shift path (SI pins, lockups, scan_out)   117     2.9%   chain test
scan enable network (held low in capture)      90      2.2%   chain test
clk branches to table clock pins only          2       0.1%   MBIST
tck tree                                       1       0.0%   TAP test
logic that ends only at table inputs           76      1.9%   MBIST, partly
logic that ends only at TAP or synchronizers   12      0.3%   TAP test
pins that drive nothing                        2       0.1%   untestable
never set, table read data unknown             17      0.4%   table bypass
held constant (test pins, ties, TAP in reset)  2       0.1%   TAP test
constant although fed by random values         9       0.2%   likely
                                                              redundant
input joined to another input of its cell      139     3.5%   untestable
set, blocked by the tables' unknown data       24      0.6%   table bypass
set, reaches registers only behind a closed    21      0.5%   control point
clock gate
set, not seen by random patterns               258     6.5%   ATPG
=============================================  ======  =====  ==============

The joined-input class comes from cells such as AO32x1 with A2 and A3 on
one net, which then computes the AND-OR of two pairs. They lie mostly in
the carry-save rows and the range-reduction stage of each lane. A stuck-at
1 on one of the joined pins leaves the function unchanged, so the fault is
untestable by any pattern.
108 of the 139 are AO32x1, the rest AO332x1, OA332x1, AO331x1, AO221x1
and OA331x1. Mapping those functions to their own cells would remove the
class.

The random-resistant faults sit mostly where a wide AND or OR decides the
result: the sticky bit of the rounding, the special-operand and near-one
decodes of the range reduction, the leading-zero count and the output
result select. Deterministic patterns from an ATPG tool are the remedy for
them, not test points.

The six low-half holding registers are behind clock gates whose enable
needs a configuration packet at the head of the queue and the slot
drained. The slot is drained only when every valid bit of the grant,
pair and write-back stages is clear, which random loads almost never
give, so those gates never opened in 4,096 patterns.

6. Test points and table bypass
===============================

Each change below was estimated by simulating the sample's undetected
faults again with the change in the model. The figures count the chain
test.

===========================================  ========  ========  ================
Change                                       Detected  Coverage  95% interval
===========================================  ========  ========  ================
none                                         3,437     85.92%    84.81 to 86.97%
table bypass                                 3,549     88.72%    87.71 to 89.67%
control points on the six holding gates      3,444     86.10%    84.99 to 87.14%
table bypass and control points              3,553     88.83%    87.81 to 89.76%
both and 16 observe points                   3,595     89.88%    88.90 to 90.77%
===========================================  ========  ========  ================

The table bypass is a scan-observable wrapper on the table pins: in test,
each table's outputs come from scan cells and its address, data and
enable inputs are captured. In the model the outputs are random and the
inputs observed. It adds 112 faults of the sample (2.8%), which are the
logic that ends at the table inputs and the logic that the unknown read
data blocks.

A control point ORs a scan cell into the enable of each of the six
holding-register clock gates. It adds 7 faults (0.2%). The observe points
were placed one at a time on the net that shows the most remaining
faults, and the 16 of them add 42 faults (1.1%), no more than 4 each.
Since the remaining faults are spread so thinly, test points are not worth
their area for random patterns, and the table bypass is the one change
that pays.

7. Not modelled
===============

- The chain test itself. Its three classes are credited to it, as is
  usual, without simulation.
- More than one capture cycle, and transition or other delay faults.
- Faults inside the tables and on their pins, which are the MBIST's, and
  the MBIST and TAP tests, which would find most TAP faults.
- A TAP released during capture. With trst_n low its registers are
  reset and its logic is held constant.
- Bridging and cell-internal faults. The universe is uncollapsed, so its
  figures differ slightly from a collapsed count.
- The table contents. A pattern generator that follows the tables through
  shift could take some of the unknown read data as known.
