.. ============================================================================
.. 30_eco_record.rst : release 1.1, complete sign-off with the record
.. ============================================================================

=============================================
Run 30: release 1.1 sign-off, recorded
=============================================

1. Run
======

The layout and views of run 29 ran the complete sign-off again, with the
record written for the configuration ``sfu_eco``:

.. code-block:: text

   signoff run signoff/sfu_eco.toml --record

2. Result
=========

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 377 s
   PASS  gatesim      24 of 24 items passed, 1093 s
   PASS  drc          3 of 3 items passed, 1308 s
   PASS  routing      6 of 6 items passed, 1358 s
   PASS  sdc          39 of 39 items passed, 1798 s
   PASS  goals        6 of 6 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sfu_eco: 30 passed; not applicable: antenna, levels, faults, record

The sixteen figures of ``sfu_eco`` in ``runs/signoff.csv`` are those of
run 29. Against release 1.0's row they differ in the cell area (7,200.93
against 7,198.83 um2, the 30 cells), the wire length (286,193 against
286,107 um), the synthesized cells (45,383 against 44,829, the patched RTL
resynthesized), hold (+9.214 against +9.248 ps) and the timed endpoints
(49,493 against 50,617). Which 1,124 endpoints the sign-off no longer
times was not traced. The ECO makes every table's chip enable, and for six
tables the clock-gate enable and read flag, constant low in shift mode,
where case analysis holds ``scan_en`` high, so timing through them ends in
that mode.

The own checks ran on the same final netlist and layout
(``make check-own NL_RELEASE=1.1`` and ``make check-own-cases
NL_RELEASE=1.1``), and all passed, with their 36 bad inputs failing or
stopping as they should. Their figures are listed below.

==============================  ===========================================
Check                           Result on release 1.1's final netlist
==============================  ===========================================
scan shift                      16 of 16 chains, 347 and 348 cells
scan capture                    48 patterns, 266,736 bits, none differ
MBIST and TAP                   IDCODE 25f75001, BYPASS, clean run, four
                                fault runs and a coupling fault as expected
reset X state                   no control output unknown after reset
SLVT share                      5,764 of 50,061 cells, 11.51%
clock, SS                       insertion 309.1 ps, skew 24.9 ps, tables
                                +1.5 ps after their address registers
clock, TT and FF                skew 20.8 and 23.9 ps, table clock edge
                                37.4 to 39.1 ps at TT
table access                    64 loads and a last one, 22,764 clk edges
                                (22,624 in shift), no table enabled in
                                shift, none written at launch, capture or
                                after the last load
scan_en delay at SS             worst 319.0 ps to a flop's scan enable,
                                299.6 ps to a table gate, 5,663 pins, all
                                12 tables gated, limit 2.5 ns
==============================  ===========================================

The table-access check shows that its pass is not empty: the same
patterns with the ECO's inverters forced open enable every table at
11,110 to 12,058 of the 22,624 shift edges. Its bad case, release 1.0's
final netlist, fails with every table enabled in shift, 138,808 times in
all (1,431 of them at an unknown level), and with no write at launch,
capture or after the last load, since the loads keep release 1.1's rules.
With the four registers left free in a one-off run, tables were written
204 times at launch and 120 times at capture. On release 1.0's layout the
``scan_en`` report reads 314.9 ps over 5,645 pins and fails for want of
table gates, as it should.
