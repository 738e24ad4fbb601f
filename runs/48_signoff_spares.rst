.. ============================================================================
.. 48_signoff_spares.rst : release 3.1 signed off, recorded and checked
.. ============================================================================

=====================================================
Run 48: release 3.1 signed off, recorded and checked
=====================================================

1. Run
======

Run 47's layout, with its hand-off views built by ``make spares-handoff``
and committed in ``views/release_3.1``, was signed off with the record
written, and the project's own checks ran on its final netlist with the
sign-off's parasitics:

.. code-block:: text

   signoff run signoff/sfu_spares.toml --record
   make spares-check spares-check-cases
   make check-own check-own-cases NL_RELEASE=3.1
   make spares-check-floorplan spares-check-final spares-views-at-top
   make coverage-estimate NL_RELEASE=3.1

The sign-off took 29 minutes.

2. Sign-off
===========

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 24 s
   PASS  structure    7 of 7 items passed, 109 s
   PASS  frozen       4 of 4 items passed, 349 s
   PASS  equiv        6 of 6 items passed, 503 s
   PASS  drc          3 of 3 items passed, 1199 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sfu_spares: 30 passed; not applicable: antenna, levels, faults, record

The frozen check held ports, pins, pin order and outline equal to release
3.0's final DEF. The sign-off's figures are listed below beside release
3.0's (run 43).

===========================  ================  ==============
Figure                       Release 3.1       Release 3.0
===========================  ================  ==============
die                          22,097 um2        22,097 um2
core                         21,447 um2        21,447 um2
placed cells                 51,225 (743       50,073
                             spares)
cell area                    7,395.3 um2       7,205.2 um2
utilization (cells, tables)  74.41%            73.52%
wire length                  291,446 um        281,537 um
setup, func, SS              +30.1 ps          +33.6 ps
setup, shift, SS             +50.1 ps          +64.8 ps
setup, every mode, FF        +19.8 ps (tdo)    +29.2 ps
hold, every mode, SS         +25.2 ps          +25.1 ps
hold, every mode, FF         +9.2 ps           +9.7 ps
workload power, TT           49.02 mW          48.18 mW
static drop, VDD and VSS     1.22%, 0.99%      1.17%, 0.94%
clock slew at TT             32.6 ps           31.1 ps
===========================  ================  ==============

Power and drop are estimates, since the tables have a typical view only,
and each table is taken at 1.5 mW more than its Liberty power. Against
release 3.0 the cell area is 190 um2 larger, 101.5 um2 of it the spares,
the power 0.84 mW higher (the plan estimated 0.3 to 0.5 mW) and the wire
3.5% longer. The causes of the last two were not broken down. The
worst VDD point is again at the north edge of the table A row
(``clock_early_repeater``, 100.602, 119.07 um), 8.51 mV.

3. Own checks
=============

Every own check passed on the final netlist, and every bad input failed
or stopped as it should:

- spare check: 55 clk and 2 tck groups, each complete with its cells and
  threshold voltages, every register and clock gate within 15 um of a
  group of its own clock in its own region (worst 13.21 um, tck in the
  west band; 12.86 um for clk, in channel 0), 1,319 spare inputs on their
  group's ties, 574 gate and tck flop outputs open, 114 spare flops on
  their clock port through buffers only, 110 clk spare flops on the
  chains, 743 cells fixed, and the revision pairs abutting and fixed
  beside the TAP, reading version 5 (0x55F75001); on the netlist too.
- scan: 16 chains of 354 and 355 registers (0.28%), 5,667 scan flops
  among them 110 spares, every bit shifted through.
- capture: 48 patterns at 937.5 MHz, 272,016 bits compared, 96,416
  changed by the capture, none differing, against synthesis with the
  layout's spare flops added as tied in the layout.
- MBIST and TAP: IDCODE 55f75001, BYPASS, a clean run and the four fault
  runs each reading exactly their flags; release 3.0's final netlist, its
  new bad input, fails on IDCODE 45f75001.
- X after reset: no control output unknown over 1,447 samples.
- SLVT: 6,051 of 51,225 cells, 11.81%; 5,571 of the 50,482 design cells,
  11.04%; 480 of the 743 spares, 64.6%; against the 20% target and 25%
  limit.
- clock, on the sign-off's extraction: insertion 314.8, 242.3 and 206.0
  ps at SS, TT and FF, skew 31.9, 24.3 and 23.8 ps, port registers within
  26.7 ps at SS (plan 25 ps, measured and not enforced), the tables at
  least 6.8 ps after their address registers at SS, table clock edges
  37.4 to 37.9 ps at TT.
- table access: no table enabled at any of 23,079 shift edges, none
  written at 64 launch, 64 capture and 12 after-load edges.
- scan_en: at most 351.3 ps at SS, at ``spare_clk_38_dff0/SE``, against
  2.5 ns.
- floorplan and scan check of the routed layout: 13 of 13, utilization
  73.77% of the core with the 743 spare cells of 101.5 um2, standard
  cells at 62.97% of the 11,743 um2 beside the tables, 62.11% without the
  spares.
- stuck-at estimate: 570 spare gates and their 2,394 faults (0.58%) left
  out of the universe, 76.30% by capture and 85.58% with the chain test.

Release 3.0's mixed-branch case on lane 1 still fails on this layout, on
the port group at 41.9 ps at FF.

4. Views at a stand-in top
==========================

``make spares-views-at-top`` timed release 3.1's views in a stand-in top
at 937.5 MHz on this run's parasitics. Outputs lose 36.3 ps at SS and 23.7
ps at FF at a top (release 3.0: 34.5 and 21.7 ps), which leaves
``scan_out`` 26.9 ps and ``tdo`` 8.0 ps of setup at FF. The views' own
hold error is at most 7.9 ps (``tms`` and ``tdi`` at SS), so a top keeps 8
ps of hold margin at every input.

5. What was not checked
=======================

The sign-off's DRC deck ran on 50 of the die's 247 windows, and no further
draw was made on release 3.1 itself; the rehearsal's draws cover the
windows of its changes. The port group of 26.7 ps misses the plan's 25 ps,
which the clock check measures and does not enforce. ``tdo`` at FF is the
thinnest margin at a top, 8.0 ps.
