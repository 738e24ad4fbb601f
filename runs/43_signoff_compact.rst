.. ============================================================================
.. 43_signoff_compact.rst : release 3.0 signed off, recorded and checked
.. ============================================================================

=====================================================
Run 43: release 3.0 signed off, recorded and checked
=====================================================

1. Run
======

Run 41's layout, with its hand-off views built by ``make compact-handoff``
and committed in ``views/release_3.0``, was signed off with the record
written, and the project's own checks ran on its final netlist with the
sign-off's parasitics:

.. code-block:: text

   signoff run signoff/sfu_compact.toml --record
   make check-own check-own-cases NL_RELEASE=3.0
   make compact-check-final compact-views-at-top compact-drop-map

The sign-off took 39 minutes.

2. Sign-off
===========

.. code-block:: text

   PASS  rebuilt      14 of 14 items passed, 72 s
   PASS  frozen       2 of 2 items passed, 559 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sfu_compact: 30 passed; not applicable: antenna, levels, faults, record

The sign-off's figures are listed below beside release 1.1's (run 30).

===========================  ==============  ==============
Figure                       Release 3.0     Release 1.1
===========================  ==============  ==============
die                          22,097 um2      27,739 um2
core                         21,447 um2      27,010 um2
placed cells                 50,073          50,061
cell area                    7,205.2 um2     7,200.9 um2
utilization (cells, tables)  73.52%          58.41%
wire length                  281,537 um      286,193 um
setup, every mode, SS        +33.6 ps        +30.4 ps
setup, shift, SS             +64.8 ps        +59.8 ps
setup, every mode, FF        +29.2 ps        +25.2 ps
hold, every mode, SS         +25.1 ps        +26.2 ps
hold, every mode, FF         +9.7 ps         +9.2 ps
workload power, TT           48.18 mW        48.45 mW
static drop                  1.17%           0.93%
clock slew at TT             31.1 ps         33.0 ps
===========================  ==============  ==============

Power and drop are estimates, since the tables have a typical view only,
and each table is taken at 1.5 mW more than its Liberty power. The smaller
die shortened the wires by 1.6% and took 5% off the clock tree's power.

3. Own checks
=============

Every own check passed on the final netlist, and every bad input failed
or stopped as it should:

- scan: 16 chains, 348 registers in chains 0 to 4 and 347 in the others
  (0.29%), every bit shifted through.
- capture: 48 patterns at 937.5 MHz, 266,736 bits compared, 94,586 changed
  by the capture, none differing.
- MBIST and TAP: IDCODE 45f75001, BYPASS, a clean run and the four fault
  runs each reading exactly their flags; release 2.0's final netlist, its
  new bad input, fails on IDCODE 35f75001.
- X after reset: no control output unknown over 1,447 samples.
- SLVT: 5,586 of 50,073 cells, 11.16%, against the 20% target and 25%
  limit.
- clock, on the sign-off's extraction: insertion 300.6, 230.7 and 196.5
  ps at SS, TT and FF, skew 27.7, 18.4 and 17.9 ps, port registers within
  23.2 ps at SS, the tables at least 2.7 ps after their address registers
  at SS (lane 4's table B), table clock edges 37.5 to 39.0 ps at TT.
- table access: no table enabled at any of 22,624 shift edges, none
  written at 64 launch, 64 capture and 12 after-load edges.
- scan_en: at most 303.8 ps at SS, at a table gate, against 2.5 ns.
- floorplan and scan check of the routed layout: 13 of 13, utilization
  72.89% of the core, standard cells at 61.36% of the 11,743 um2 beside
  the tables and halos.

Release 2.0's mixed-branch case (a lane 2 branch of another threshold
voltage) found nothing to fail on this layout, whose lane 2 branch holds
no port or address register, so release 3.0 has its own case on lane 1,
which fails the port group at 40.4 ps.

4. Drop
=======

``make compact-drop-map`` reads the drop check's instance voltages:

.. code-block:: text

   VDD: worst 8.16 mV (1.17%) at clock_early_repeater (100.872, 119.610)
   VDD table A row: worst 8.16 mV at clock_early_repeater (100.872, 119.610), mean 6.49 mV over 24904 nodes
   VDD table B row: worst 7.34 mV at clkbuf_leaf_10__006428_ (161.568, 35.370), mean 5.96 mV over 24877 nodes
   VDD below the tables: worst 8.05 mV at _062012_ (170.775, 2.970), mean 6.61 mV over 51211 nodes
   VSS: worst 6.55 mV (0.94%) at clkbuf_leaf_8_clock_tap_net_west (7.776, 8.100)

The worst VDD point lies on the north edge of the table A row, between
lanes 5 and 2, about 34 um above the upper bump row, as the plan expected.
It reads 1.17% against the 2.4% limit, so the grid keeps release 1.0's
layers, widths and pitches. ``doc/images/sfu_compact_drop.png`` shows the
map.

5. Views at a stand-in top
==========================

``make compact-views-at-top`` timed release 3.0's views in a stand-in top
at 937.5 MHz on this run's parasitics. Outputs lose 34.5 ps at SS and 21.7
ps at FF at a top (release 2.0: 34.8 and 22.8 ps), which leaves
``scan_out`` 13.5 ps and ``tdo`` 15.0 ps of setup at FF. The views' own
hold error is at most 8.0 ps (``tms`` and ``tdi`` at SS), so a top keeps 8
ps of hold margin at every input.

6. What was not checked
=======================

The sign-off's DRC deck ran on 50 of the die's 247 windows. Further draws
are run 45's. The table margin at SS, 2.7 ps, is the thinnest figure of
the clock check and rests on the tables' typical view. At TT and FF the
tables lead their address registers by up to 3.2 and 8.8 ps, where setup
has room.
