.. ============================================================================
.. 52_signoff_spares.rst : release 3.1 signed off again with its port group
.. ============================================================================

==================================================================
Run 52: release 3.1 signed off again, recorded and checked
==================================================================

1. Run
======

Run 51's layout, whose tree stage fits the port registers' clock group,
replaces run 48's as release 3.1. Its hand-off views were built by ``make
spares-release-views`` and committed in ``views/release_3.1``, with the
placement and layout pictures made again by ``make spares-pictures``. It
was signed off with the record written, followed by the chain's own
checks, and the views were timed at the stand-in top:

.. code-block:: text

   make signoff-release_3.1 SIGNOFF_FLAGS=--record
   make spares-views-at-top
   make coverage-estimate NL_RELEASE=3.1

The first target runs ``signoff run signoff/sfu_spares.toml --record``,
then ``make spares-own-checks`` (the floorplan checks of the placed and
routed layout, the hand-off's bad inputs, the spare check and the
netlist checks, each with its bad inputs), and then the metal-only
rehearsal on this layout, which run 53 gives. The sign-off took 14
minutes.

2. Sign-off
===========

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 5 s
   PASS  frozen       4 of 4 items passed, 208 s
   PASS  equiv        6 of 6 items passed, 249 s
   PASS  lvs          7 of 7 items passed, 322 s
   PASS  drc          3 of 3 items passed, 557 s
   PASS  clocks       23 of 23 items passed, 809 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sfu_spares: 30 passed; not applicable: antenna, levels, faults, record

The frozen check held ports, pins, pin order and outline equal to release
3.0's final DEF. The sign-off's figures are listed below beside run 48's,
the layout that this run replaces.

===========================  ================  ================
Figure                       Run 52            Run 48
===========================  ================  ================
placed cells                 51,006 (743       51,225 (743
                             spares)           spares)
cell area                    7,381.2 um2       7,395.3 um2
utilization (cells, tables)  74.34%            74.41%
wire length                  293,271 um        291,446 um
setup, func, SS              +37.5 ps          +30.1 ps
setup, shift, SS             +47.7 ps (tdo)    +50.1 ps
setup, every mode, FF        +18.6 ps (tdo)    +19.8 ps (tdo)
hold, every mode, SS         +24.0 ps          +25.2 ps
hold, every mode, FF         +9.4 ps           +9.2 ps
workload power, TT           49.01 mW          49.02 mW
static drop, VDD and VSS     1.21%, 0.99%      1.22%, 0.99%
clock slew at TT             34.9 ps           32.6 ps
===========================  ================  ================

Power and drop are estimates, since the tables have a typical view only,
and each table is taken at 1.5 mW more than its Liberty power. The worst
VDD point is again at the north edge of the table A row
(``clock_early_repeater``, 100.602, 119.07 um), 8.47 mV. The worst setup
of the func mode at SS runs from ``gen_lane[4].u_lane.biased8[1]`` to
the write-back register ``out_result[94]``; the worst hold in every mode
is the scan path from ``gen_lane[2].u_lane.square5[7]`` to
``multiplier5[1]``.

3. Own checks
=============

Every own check passed on the final netlist, and every bad input failed
or stopped as it should:

- spare check: 55 clk and 2 tck groups, each complete with its cells and
  threshold voltages, every register and clock gate within 15 um of a
  group of its own clock in its own region (worst 13.16 um, tck in the
  west band; 13.00 um for clk, in channel 0), 1,319 spare inputs on their
  group's ties, 574 gate and tck flop outputs open, 114 spare flops on
  their clock port through buffers only, 110 clk spare flops on the
  chains, and the revision pairs reading version 5 (0x55F75001); on the
  netlist too.
- scan: 16 chains of 354 and 355 registers (0.28%), 5,667 scan flops
  among them 110 spares, every bit shifted through.
- capture: 48 patterns at 937.5 MHz, 272,016 bits compared, 96,416
  changed by the capture, none differing.
- MBIST and TAP: IDCODE 55f75001, BYPASS, a clean run and the four fault
  runs each reading exactly their flags; release 3.0's final netlist
  fails on IDCODE 45f75001.
- X after reset: no control output unknown over 1,447 samples.
- SLVT: 6,050 of 51,006 cells, 11.86%; 5,570 of the 50,263 design cells,
  11.08%; 480 of the 743 spares, 64.6%; against the 20% target and 25%
  limit.
- clock, on the sign-off's extraction: insertion 315.8, 242.4 and 206.5
  ps at SS, TT and FF, skew 32.3, 24.0 and 24.1 ps, port registers within
  22.2 ps at SS (19.8 ps at TT and at FF; plan 25 ps), the tables at
  least 6.4 ps after their address registers at SS, table clock edges
  37.4 to 37.9 ps at TT.
- table access: no table enabled at any of 23,079 shift edges, none
  written at 64 launch, 64 capture and 12 after-load edges.
- scan_en: at most 317.8 ps at SS, at ``spare_clk_36_dff0/SE``, against
  2.5 ns.
- floorplan and scan check of the routed layout: 13 of 13, utilization
  73.71% of the core with the 743 spare cells of 101.5 um2, standard
  cells at 62.85% of the 11,743 um2 beside the tables, 61.99% without the
  spares.
- stuck-at estimate: 570 spare gates and their 2,394 faults (0.58%) left
  out of the universe of 407,162 faults, 76.33% by capture and 85.53%
  with the chain test (4,000 sampled faults, seed 1).

Release 3.0's mixed-branch case on lane 1 still fails on this layout, on
the port group at 40.6 ps at FF.

4. Views at a stand-in top
==========================

``make spares-views-at-top`` timed release 3.1's views in a stand-in top
at 937.5 MHz on this run's parasitics. Outputs lose 36.3 ps at SS and 22.0
ps at FF at a top (run 48: 36.3 and 23.7 ps), which leaves ``scan_out``
24.7 ps and ``tdo`` 6.8 ps of setup at FF (run 48: 26.9 and 8.0 ps). The
views' own hold error is at most 9.0 ps (``tms`` and ``tdi`` at SS), so a
top keeps 9 ps of hold margin at every input (run 48: 8 ps).

5. What was not checked
=======================

The sign-off's DRC deck ran on 50 of the die's 247 windows, and no further
draw was made on release 3.1 itself; the rehearsal's draws cover the
windows of its changes (run 53). ``tdo`` at FF is the thinnest setup
margin of the block.
