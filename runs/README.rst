.. ============================================================================
.. README.rst : layout and sign-off runs of the slot
.. ============================================================================

==================================
Transcendental slot: layout runs
==================================

1. Runs
=======

Each run below took the synthesized netlist of the slot through the
layout flow. The flow was first brought up on stand-in netlists,
which are not the design and have no record here. The sign-off's own
figures are in ``signoff.csv``.

Timing is the sign-off's where it ran (every mode, SS and FF, worst of
all), else the layout's own view after extraction (all modes at once, both
corners). Overflow is that of global routing after repair, in gcell edges,
and DRC is the count of the router's checker after detailed routing. Cell
area is that of the placed standard cells with the taps and without fill,
and utilization that of cells and tables over the routed core. Runs 07 to
09, 15, 17, 18, 24, 26 and 27 are complete sign-offs and give the
sign-off's own figures, and ``signoff.csv`` holds those of run 24 (``sfu``) and run 30 (``sfu_eco``). Their cell area
leaves the taps out, and their DRC count is that of the kit's deck on a
sample of the die's windows (41 of 204 at four lanes, 59 of 294 at six).
Runs 13 to 27 are of six lanes. Runs 28 to 33 are of release 1.1, the
ECO on release 1.0's layout, whose overflow is not given since it routes
only the nets it touches. Runs 34 on are of release 2.0 at 1.0 GHz, and
``signoff.csv`` holds run 38's figures (``sfu_1ghz``); run 35 stopped
before extraction and gives the layout's view at global route. Runs 41 on
are of release 3.0, the compact derivative, and ``signoff.csv`` holds run
43's figures (``sfu_compact``); run 41 gives the layout's own view after
extraction. Runs 46 on are of release 3.1, the compact die with spare
cells, and ``signoff.csv`` holds run 52's figures (``sfu_spares``) and run
53's (``sfu_metal``, the metal-only rehearsal); runs 46, 47 and 51 give the
layout's own view after extraction, and the cell area of release 3.1
includes the 743 spare cells. Runs 55 on are of release 3.1.1, the reset
repair, and ``signoff.csv`` holds run 56's figures (``sfu_repair``); run
55 gives the sign-off's timing groups alone. Runs 57 on are of release
2.0.1, the reset repair in release 1.0's outline, and ``signoff.csv``
holds its figures at 1.0 GHz (``sfu_1ghz_repair``) and at 937.5 MHz
(``sfu_eco_repair``) from run 57; their WNS is the worse of the two.

The runs are listed below.

===  ================  ===========  ========  =====  =======  ========  =====  ==========  =====  ===============================================
Run  Date              Stage        WNS (ps)  TNS    Hold     Overflow  DRC    Cell area   Util.  Note
===  ================  ===========  ========  =====  =======  ========  =====  ==========  =====  ===============================================
01   2026-12-20 16:55  ECO, GDS     +10.3     0      +5.6     1         0      4,603 um2   48.7%  earlier netlist, core widened to 45.9%
02   2026-12-20 17:28  GDS          +5.5      0      +8.8     14        0      4,692 um2   49.1%  TDO on the rising edge, IDCODE 0x2BEEA002
03a  2026-12-20 17:31  placement    -         -      -        -         -      -           -      54% core, tap halo cut the channel rows
03   2026-12-20 17:33  GDS          +11.2     0      +9.3     5         0      4,692 um2   57.4%  54% core, 5.312 um channels, kept
04   2026-12-20 17:38  GDS          +28.5     0      +9.8     6         0      4,689 um2   57.4%  sign-off slack and clocks pass, 589 bare ports
05   2026-12-20 18:02  ECO, GDS     +18.4     0      +7.9     1         0      4,738 um2   57.7%  port buffers, second BUFx4 ahead of clk tree
06   2026-12-20 17:55  sign-off     -         -      -        -         -      -           -      power 20.56 mW, drop 0.83% VDD, 0.58% VSS
07   2026-12-20 18:07  sign-off     +18.4     0      +7.9     1         1,171  4,655 um2   57.7%  first full sign-off, V1.S.2 in full adders
08   2026-12-20 18:34  sign-off     +19.7     0      +9.6     36        859    4,652 um2   57.7%  adder inputs on M2, clk trunk, 3 x BUFx4
09   2026-12-20 19:04  sign-off     +15.5     0      +9.8     3         0      4,648 um2   57.7%  adder output on M2 too, SIGNOFF PASS
10   2026-12-20 19:44  sign-off     -         -      -        -         -      -           -      tables at 1.5 mW more, 32.77 mW, drop 1.47%
11   2026-12-20 20:30  sign-off     +15.5     0      +9.8     3         0      4,648 um2   57.7%  clean checkout f1bb590, SIGNOFF PASS, same figures
12   2026-12-20 21:10  DRC draws    -         -      -        -         0      -           -      seeds 2, 3 and 4, 41 windows each, all pass
13   2026-12-20 22:17  routing      -         -      -        1         16     -           -      six lanes, tables abutted, shorts at their edge
14   2026-12-20 22:50  CTS trial    -         -      -        -         -      -           -      trunk trials, insertion 310 ps, skew 38 ps
15   2026-12-21 00:05  sign-off     +25.1     0      +7.8     1         0      7,174 um2   58.3%  six lanes, first full pass
16   2026-12-20 23:25  mutants      -         -      -        -         -      -           -      other table images catch two survivors, 30 of 30
17   2026-12-21 01:32  sign-off     +25.1     0      +7.8     1         0      7,174 um2   58.3%  clean checkout 63d8c84, SIGNOFF PASS, same figures
18   2026-12-21 02:06  sign-off     +25.3     0      +9.7     1         0      7,202 um2   58.4%  fitted clock pads, insertion 311 ps, SIGNOFF PASS
19   2026-12-21 03:43  slack        +25.2     0      +5.0     -         -      -           58.4%  one-Vt tree, table clock buffers, held trunk
20   2026-12-21 03:30  coverage     -         -      -        -         -      -           -      stuck-at estimate 85.9% with the chain test
21   2026-12-21 04:10  views        -         -      -        -         -      -           -      release views, stand-in top, outputs lose 22 ps
22   2026-12-21 03:35  mutants      -         -      -        -         -      -           -      table enables held to beats, 30 of 30, 20 of 20
23   2026-12-21 03:20  layout view  -         -      -        -         -      -           -      scan_out difference traced to the budget frame
24   2026-12-21 05:11  sign-off     +25.2     0      +9.2     1         0      7,199 um2   58.4%  one-Vt clock tree, SIGNOFF PASS, recorded
25   2026-12-21 07:45  DRC draws    -         -      -        -         0      -           -      seeds 2 to 10 on the final layout, all pass
26   2026-12-21 06:11  sign-off     +25.2     0      +9.2     1         0      7,199 um2   58.4%  release 1.0, --release, SIGNOFF PASS
27   2026-12-21 07:11  sign-off     +25.2     0      +9.2     1         0      7,199 um2   58.4%  clean checkout 06a33e5, same files and figures
28   2026-12-21 09:30  ECO, views   +9.0      0      +10.2    -         0      -           58.4%  release 1.1 ECO, 30 cells, abstract within 1.0's
29   2026-12-21 09:58  sign-off     +25.2     0      +9.2     -         0      7,201 um2   58.4%  release 1.1, all pass but the record, 59 nets
30   2026-12-21 10:29  sign-off     +25.2     0      +9.2     -         0      7,201 um2   58.4%  release 1.1 recorded, SIGNOFF PASS, own checks
31   2026-12-21 11:40  sign-off     +25.2     0      +9.2     -         0      7,201 um2   58.4%  both releases with the release bars, SIGNOFF PASS
32   2026-12-21 14:30  sign-off     +25.2     0      +9.2     -         0      7,201 um2   58.4%  clean checkout 568487b, both releases, same files
33   2026-12-21 15:40  DRC draws    -         -      -        -         0      -           -      19 more seeds on release 1.1, 48 of 58 ECO windows
34   2026-12-21 16:50  timing       -44.2     -2991  +10.2    -         -      -           -      release 1.1's layout at 1.0 GHz, 243 ends short
35   2026-12-21 16:58  routing      +8.9      0      +10.0    1         0      -           58.8%  1.0 GHz on release 1.0's floorplan, SLVT 22.5%
36   2026-12-21 17:09  ECO round    +6.8      0      +8.7     1         0      -           58.8%  SLVT back to LVT at global route, 17.8%
37   2026-12-21 17:49  sign-off     +16.6     0      +9.6     1         0      7,318 um2   58.8%  gate-level race at 1.000 ns, five tables early
38   2026-12-21 18:40  sign-off     +16.6     0      +9.6     1         0      7,318 um2   58.8%  table clocks refitted, SIGNOFF PASS, recorded
39   2026-12-21 19:00  views        -         -      -        -         -      -           -      release 2.0 views, stand-in top at 1.0 GHz
40   2026-12-21 21:51  sign-off     +16.6     0      +9.6     1         0      7,318 um2   58.8%  clean checkout c65b759, three releases, --release
41   2026-12-21 23:15  ECO round    +23.5     0      +10.0    4         0      7,341 um2   73.5%  compact die 22,097 um2, first floorplan, kept
42   2026-12-21 23:55  sign-off     +29.2     0      +9.7     4         0      7,205 um2   73.5%  release 3.0, all pass but the record (none yet)
43   2026-12-22 00:49  sign-off     +29.2     0      +9.7     4         0      7,205 um2   73.5%  release 3.0 recorded, SIGNOFF PASS, own checks
44   2026-12-22 03:32  sign-off     +29.2     0      +9.7     4         0      7,205 um2   73.5%  clean checkout d3448dd, four releases, --release
45   2026-12-22 02:27  DRC draws    -         -      -        -         0      -           -      release 3.0, seeds 2 to 4, 121 of 247 windows
46   2026-12-22 04:58  ECO round    +24.4     0      +9.9     2         0      7,393 um2   74.4%  release 3.1, first trial, 57 spare groups, SLVT 22.4%
47   2026-12-22 05:11  ECO round    +17.2     0      +9.5     1         0      7,395 um2   74.4%  SLVT recovery to 11.8%, tck groups LVT, tie nets renamed
48   2026-12-22 05:50  sign-off     +19.8     0      +9.2     1         0      7,395 um2   74.4%  release 3.1 recorded, SIGNOFF PASS, own checks
49   2026-12-22 17:04  sign-off     +19.8     0      +9.2     -         0      7,395 um2   74.4%  rehearsal on run 48, SIGNOFF PASS, 11 nets, no repair
50   2026-12-22 18:45  sign-off     +19.8     0      +9.2     1         0      7,395 um2   74.4%  clean checkout c59c957, six sign-offs, stopped in draws
51   2026-12-22 20:30  layout       +8.3      0      +9.5     6         0      -           74.3%  release 3.1, port group fitted after the tree, 22.8 ps
52   2026-12-22 20:51  sign-off     +18.6     0      +9.4     6         0      7,381 um2   74.3%  release 3.1 recorded again, SIGNOFF PASS, group 22.2 ps
53   2026-12-22 21:55  sign-off     +18.6     0      +9.4     -         0      7,381 um2   74.3%  rehearsal on run 52, SIGNOFF PASS, 9 of 9 DRC windows
54   2026-12-22 23:38  sign-off     +18.6     0      +9.4     6         0      7,381 um2   74.3%  clean checkout 439433a, six sign-offs, --release, 98 min
55   2026-12-23 07:56  sign-off     +21.8     0      +9.4     2         0      -           74.0%  release 3.1.1 first repair, timing groups pass, review
56   2026-12-23 09:00  sign-off     +25.5     0      +9.1     2         0      7,348 um2   74.2%  release 3.1.1 recorded, SIGNOFF PASS, --release, own checks
57   2026-12-25 22:20  sign-off     +28.5     0      +9.1     2         0      7,392 um2   59.1%  release 2.0.1 at 1.0 GHz and 937.5 MHz recorded, own checks
58   2026-12-25 23:33  sign-off     +28.5     0      +9.1     2         0      7,392 um2   59.1%  release 2.0.1, both configurations --release, SIGNOFF PASS
59   2026-12-26 01:50  sign-off     +28.5     0      +9.1     2         0      7,392 um2   59.1%  clean checkout 1f646ea, nine sign-offs, --release, 154 min
===  ================  ===========  ========  =====  =======  ========  =====  ==========  =====  ===============================================

2. Records
==========

Each run that decided something has a record of its own in this folder,
named by its number and subject. The records are listed below.

=====  ===========================================================
Run    Subject
=====  ===========================================================
00     first synthesis count and the number of lanes
01     first layout of a synthesized netlist
02     TDO register clocked on the wrong edge
03     1.5:1 core at 54% and the channel width
04     early taps of clk and tck, first timing sign-off
05     a buffer at every data port
06     workload power and static drop
07     first complete sign-off, V1 spacing in the GDS
08     full-adder pins and the clk trunk
09     sign-off of the final layout
10     drop with the tables at their specified power
11     rebuild and sign-off from a clean checkout
12     three more draws of the DRC windows
13     first six-lane count, outline and placement
14     clock trunk trials on the six-lane placement
15     first full pass of six lanes
16     surviving mutants, their proof and a better test
17     rebuild and sign-off from a clean checkout, second DRC draw
18     fitted clock pads bring insertion under its target
19     table clock edges, clock cells of one kind, trunk layers held
20     stuck-at coverage estimate of random scan patterns
21     hand-off views released and timed at a stand-in top
22     table enables held to their beats, the last mutant caught
23     scan_out in the layout's view and in the sign-off's
24     complete sign-off of the one-Vt clock tree, recorded
25     DRC windows of ten draws on the final layout
26     release 1.0, complete sign-off with the release bars
27     release 1.0 rebuilt from a clean checkout
28     release 1.1 ECO: where the gates go, and the released abstract
29     first complete sign-off of the release 1.1 ECO
30     release 1.1 sign-off recorded, and its own checks
31     releases 1.0 and 1.1 signed off with the release bars
32     releases 1.0 and 1.1 rebuilt and signed off from a clean checkout
33     DRC windows of release 1.1's layout and of its changes
34     release 1.1's layout timed at 1.0 GHz, failing endpoints by class
35     first layout at 1.0 GHz on release 1.0's floorplan
36     SLVT back to LVT after global routing
37     first sign-off at 1.0 GHz, a testbench race and early tables
38     release 2.0 signed off and recorded, and its own checks
39     release 2.0 views released and timed at a stand-in top
40     three releases rebuilt and signed off from a clean checkout
41     first floorplan of the compact derivative, congestion by region
42     first sign-off of the compact derivative
43     release 3.0 signed off and recorded, and its own checks
44     four releases rebuilt and signed off from a clean checkout
45     DRC draws on release 3.0's layout
46     first layout of release 3.1 with spare groups
47     release 3.1 with SLVT recovery after global routing
48     release 3.1 signed off and recorded, and its own checks
49     metal-only rehearsal on release 3.1, signed off and recorded
50     clean checkout: six sign-offs passed, stopped in DRC draws
51     release 3.1's port registers' clock group fitted after the tree
52     release 3.1 signed off again and recorded, and its own checks
53     metal-only rehearsal on run 52's layout, its DRC windows closed
54     clean checkout: five releases and the rehearsal signed off in 98 min
55     release 3.1.1's first repair, its faults on release 3.1 and its review
56     release 3.1.1 signed off and recorded, and its own checks
57     release 2.0.1 laid out, signed off at both clocks and recorded, own checks
58     release 2.0.1 signed off with the release bars at both clocks
59     clean checkout: seven releases and the rehearsal signed off in 154 min
=====  ===========================================================
