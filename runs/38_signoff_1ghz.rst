.. ============================================================================
.. 38_signoff_1ghz.rst : release 2.0 signed off and recorded
.. ============================================================================

=============================================
Run 38: release 2.0 sign-off, recorded
=============================================

1. Changes
==========

Two fixes followed run 37. The repair round on the routed database refits
the tables' clocks on extracted wires before its repair, and the bench
runs at 0.995 ns. Only the repair round ran again on run 36's database:

.. code-block:: text

   eco: table 1a -5.3 ps from its address registers, now +4.3 ps (tap BUFx3_ASAP7_75t_SL, pad BUFx2_ASAP7_75t_SL)
   eco: table 4a -4.3 ps from its address registers, now +11.3 ps (tap BUFx4_ASAP7_75t_SL, pad BUFx2_ASAP7_75t_SL)
   eco: table 3a -2.6 ps from its address registers, now +4.4 ps (tap BUFx2_ASAP7_75t_SL, pad BUFx2_ASAP7_75t_SL)
   11_eco           wns 6.8 ps  tns 0.0 ps  hold 8.7 ps  slvt 17.8%

Ten of the twelve tables were refitted, eight of them with a pad added, and
the repair that followed found no setup miss and padded three hold ends.
The figures are the layout's own extraction, whose table margins read
0.4 to 1.4 ps above the sign-off's on run 36's layout.

The first sign-off of this layout stopped in its power check: the
workload run, named by its plusargs, is now
``test=workload,period_ns=0.995``. Each release now names its own
workload run in its configuration, and the run was repeated.

2. Sign-off
===========

.. code-block:: text

   signoff run signoff/sfu_1ghz.toml --record

   PASS  slack        63 of 63 items passed, 364 s
   PASS  frozen       4 of 4 items passed, 440 s
   PASS  gatesim      24 of 24 items passed, 1287 s
   PASS  drc          3 of 3 items passed, 1505 s
   PASS  ir           2 of 2 items passed, 1569 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... synth_cells=45184 ... cell_area_um2=7318.3 wire_length_um=2.8149e+05 power_mw=50.819
            period_ns=1 setup_slack_ns=0.016617 hold_slack_ns=0.00957 ...
   SIGNOFF PASS sfu_1ghz: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The hand-off views were listed under ``[[rebuilt]]`` after this run had
started, so it did not compare them. The figures by mode are listed below
in ps.

=========  ==========  ==========  =========  =========
Mode       Setup, SS   Setup, FF   Hold, SS   Hold, FF
=========  ==========  ==========  =========  =========
func       +16.6       +30.6       +24.5      +9.6
capture    +16.6       +30.6       +24.5      +9.6
mbist      +16.6       +30.6       +24.5      +9.6
shift      +69.1       +30.6       +24.5      +9.6
=========  ==========  ==========  =========  =========

Power is 50.82 mW at TT on the workload (release 1.1: 48.45 mW), and the
static drop 0.97% on the worst rail, both estimates on the tables'
typical view with 1.5 mW added to each table. The mean clock arrival is
268.6 ps at SS and 177.2 ps at FF, and the port skew 13.5 ps.

3. Own checks
=============

``make check-own NL_RELEASE=2.0`` passed on the final netlist with the
sign-off's parasitics, and ``make check-own-cases NL_RELEASE=2.0`` saw
every bad input fail or stop, but release 1.0's layout as a bad input of
the scan_en report, whose parasitics this build folder lacked (the clean
rebuild of run 40 runs it).

==============================  ===========================================
Check                           Result on release 2.0's final netlist
==============================  ===========================================
scan shift                      16 of 16 chains, 347 and 348 cells, 0.29%
scan capture                    48 patterns at 1.0 GHz, 266,736 bits, none
                                differ
MBIST and TAP                   IDCODE 35f75001, BYPASS, clean run, four
                                fault runs and a coupling fault as expected
reset X state                   no control output unknown after reset
SLVT share                      9,062 of 50,992 cells, 17.77%
clock, SS                       insertion 313.8 ps, skew 39.1 ps, tables
                                +3.4 ps after their address registers
clock, TT and FF                skew 22.6 and 18.4 ps, table clock edge
                                37.4 to 37.8 ps at TT
table access                    no table enabled at 22,624 shift edges,
                                none written at launch, capture or after
                                the last load
scan_en delay at SS             306.9 ps at worst over 5,657 pins
==============================  ===========================================

The port registers spread over 25.4 ps at SS, against the plan's 25 ps
target (18.0 and 16.4 ps at TT and FF). The check measures that target
and does not enforce it, and release 1.0 read 20.5 ps.
