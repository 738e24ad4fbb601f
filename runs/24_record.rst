.. ============================================================================
.. 24_record.rst : complete sign-off of the one-Vt clock tree, recorded
.. ============================================================================

==================================================
Run 24: complete sign-off, recorded
==================================================

1. Run
======

The layout was rebuilt from the floorplan on with the flow of the merged
work: the one-Vt clock tree with a buffer at each table clock pin and
held trunk layers (run 19), and the constraints read again on extracted
wires in the ECO round (run 23). The complete sign-off then ran on it with
``--record``, which wrote ``runs/signoff.csv``. The flow was then
committed as 618b10f, with the held layers applied by the stage hook and
the GDS written without dates, and the layout rebuilt from it: the DEF,
netlist and database came out byte for byte the same, and only the GDS's
date records changed. The die is 203.040 x 136.620 um (27,739 um2), within
the specification's goal of 27,740 um2.

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... die_area_um2=27739 core_area_um2=27010 cell_area_um2=7198.8
            power_mw=48.448 period_ns=1.0667 setup_slack_ns=0.025225
            hold_slack_ns=0.009248
   SIGNOFF PASS sfu: 29 passed; not applicable: frozen, antenna, levels, faults, record

2. Figures
==========

The sign-off's figures and the layout's own last report are listed below,
with run 18 for comparison. The layout's view times every mode at once on
its own extraction, and the sign-off one mode at a time on its own.

==============================================  ===============  ===============
Figure                                          Run 18           Run 24
==============================================  ===============  ===============
setup, sign-off, worst (tdo at FF)              +25.3 ps         +25.2 ps
setup, sign-off, SS and FF (func)               -                +30.4, +25.2 ps
hold, sign-off, SS and FF                       -, +9.7 ps       +26.2, +9.2 ps
setup, layout's last report, SS and FF          -, +2.6 ps       +21.8, +9.0 ps
hold, layout's last report, SS and FF           -, +9.9 ps       +26.6, +10.2 ps
workload power at TT                            48.34 mW         48.45 mW
static drop, VDD and VSS                        0.93%, 0.63%     0.93%, 0.64%
clock slew at TT, register pins                 34.1 ps          33.0 ps
port skew at SS                                 12.9 ps          12.5 ps
placed cells without taps                       50,105           50,031
SLVT share                                      11.93%           11.52%
==============================================  ===============  ===============

The worst hold is ``tdi`` into the TAP's data register at FF (+9.2 ps), and
the worst setup ``tdo`` at FF (+25.2 ps). The layout's report before the
constraints were read again on extracted wires gave scan_out at FF as its
worst setup (+2.6 ps, run 18); it now reads +9.0 ps against the
sign-off's +34 ps, the rest being the budget frame of run 23. The ECO
round, which now sees the same budgets, added 116 cells, hold repair and
one port buffer.

3. Own checks
=============

``make check-own`` and ``make check-own-cases`` ran on the final netlist
with the sign-off's parasitics of this run, and passed. The clock check's
figures are listed below.

==============================================  =========  =========  =========
Figure                                          SS         TT         FF
==============================================  =========  =========  =========
insertion delay                                 309.1 ps   238.4 ps   205.6 ps
skew                                            24.9 ps    20.8 ps    23.9 ps
port-register spread                            20.5 ps    15.1 ps    14.4 ps
least table margin over address registers       +1.5 ps    -3.8 ps    -7.5 ps
table clock slew                                54.5 to    37.4 to    28.2 to
                                                56.1 ps    39.1 ps    29.9 ps
==============================================  =========  =========  =========

Every cell of the clk tree is SLVT (1,151 cells), and every branch's mean
lies between 292.5 and 297.0 ps at SS. The trunk, feed and early-tap nets
hold 614.5 um of M6 and M7 and nothing off those layers beyond the 3.9 um
of vias and jogs into their pins. The scan check passed 16 chains of 347
and 348, the MBIST and TAP check its clean, fault and coupling runs, the
four-state check its outputs, the SLVT check 11.52%, and the capture check
48 patterns (266,736 bits compared, 90,182 changed by the capture, none
different).
