.. ============================================================================
.. 32_clean_rebuild.rst : both releases rebuilt and signed off from a clean checkout
.. ============================================================================

===========================================================
Run 32: releases 1.0 and 1.1 from a clean checkout
===========================================================

1. Run
======

Commit 568487b was cloned into an empty folder on a newly started
machine, with ``build`` linked to an empty folder outside the checkout,
and ``make signoff`` ran there. It built release 1.0 (synthesis, the
layout through its ECO round, the GDS and the hand-off), signed it off,
ran the floorplan check and the own checks with their bad inputs, then
built release 1.1 (the patched RTL and testbench, their synthesis, the
three ECO stages on release 1.0's final database and the hand-off), ran
the abstract check and the bench bad inputs, signed it off, and ran the
own checks on its final netlist with their bad inputs. It took 128
minutes, beside the continuous-integration run of the same commit and,
for its last hour, three DRC draws at a time on release 1.1's layout
(run 33).

2. Result
=========

.. code-block:: text

   SIGNOFF PASS sfu: 30 passed; not applicable: frozen, antenna, levels, faults
   check-own: PASS check-scan check-mbist check-xprop check-slvt check-clock check-capture
   lef regions: PASS 954 pins equal, every obstruction within the released one
   PASS  frozen       6 of 6 items passed, 657 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS sfu_eco: 31 passed; not applicable: antenna, levels, faults
   check-own: PASS check-scan check-mbist check-xprop check-slvt check-clock check-capture check-table-access report-scan-enable
   signoff: exit 0

Both releases came out byte for byte as committed and recorded:

============================  ==================  ==================
File (SHA-256, first bytes)   Release 1.0         Release 1.1
============================  ==================  ==================
final DEF                     216c039d...         4c344839...
final GDS                     e9853bdb...         a9500c12...
last database                 4ff631fa...         9af06f26...
hand-off manifest             8a637043...         4888c8e0...
============================  ==================  ==================

Release 1.0's figures are those of runs 24, 26 and 27, and release 1.1's
those of runs 30 and 31: setup +25.2 ps and hold +9.2 ps
(0.025225 and 0.009214 ns) for both, 48.45 mW, 27,739 um2 of die,
7,200.9 um2 of cells in release 1.1, 45,383 synthesized cells. Release
1.1's frozen figures repeated: 30 cells added, none removed, resized or
moved, 59 nets rerouted. The committed views of each release equalled
those built (rebuilt, 14 of 14 for each).

Release 1.1's own checks on its final netlist repeated run 30's:

- MBIST and TAP: IDCODE read as 25f75001; release 1.0's netlist, in the
  same run, 15f75001.
- Table access: 64 random loads and a last one, 22,764 clk edges (22,624
  in shift), no table enabled at any shift edge and none written at a
  launch or capture edge or after the last load. Release 1.0's final
  netlist, the bad case, had a table enabled at 138,808 of 271,488 table
  edges in shift, and 1,431 unknown, and failed as it should.
- Scan enable at SS: worst 319.0 ps at a flop's SE, 5,663 pins (88 clock
  gate SE, 5,557 flop SE, 18 table gate inputs), the table gates' worst
  299.6 ps, against 2.5 ns.
- Scan capture: 5,557 registers of 16 chains unloaded as the synthesized
  netlist captured them in 48 patterns.

Every bad input of the own checks, of the abstract check and of release
1.1's bench (seven patches) failed or stopped as it should.

3. Continuous integration
=========================

``.ci/run`` ran on the same commit in a second clean clone, with an
empty ``HOME`` and its own build folder, at the same time as the
rebuild: its four steps passed (the lock, design, bench, coverage and
mutant checks of both releases and release 1.1's bench bad inputs; the
flow through placement and scan stitching with the floorplan check; the
placed netlist proved equal to the RTL; the early sign-off) in 11
minutes 17 seconds.
