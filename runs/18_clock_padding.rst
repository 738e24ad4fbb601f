.. ============================================================================
.. 18_clock_padding.rst : fitted clock pads bring insertion under target
.. ============================================================================

===========================================
Run 18: fitted clock pads, insertion target
===========================================

1. Cause
========

Run 15 ended with clk insertion at 327.2 ps at SS, over the plan's 320 ps
target. The branch means before padding were read from the tree, as
listed below (SS, layout's own extraction).

=============  ==========  =====================================================
Branch         Mean        Note
=============  ==========  =====================================================
west band      291.1 ps    the aim; 86 pins on its tap net over the band's height
lane 0         281.6 ps    configuration gates in the column clock lanes 2 and 3
lane 5         265.6 ps
lane 1         262.5 ps
lane 3         246.0 ps
lane 4         243.7 ps
lane 2         237.8 ps
=============  ==========  =====================================================

The trunk reached every tap within 12 ps. The insertion came from
overshoot, not from the aim. Each pad was one LVT BUFx4 of about 30 ps,
which left lanes 4, 3 and 0 at 301, 299 and 298 ps against an aim of
291 ps. A table's only fine step was its tap cell, and the tables ended
10 to 15 ps after their address registers, as the five latest pins of the
clock.

2. Fix
======

Each pad is now fitted to its branch's aim among eight buffer cells
(SLVT, LVT and RVT, BUFx2 to BUFx4) as it goes in, and every table is
fitted in each round over pairs of its tap cell and the buffer behind it.
The lane columns then land within 1.5 ps of their aim, and only one table
still needs a pad. The tables aim at a lead of 3 ps over their address
registers at the tree, since the sign-off's extraction read table margins
2.5 ps below the layout's own. The west band's branch was not split: a
shallower west band would lower the mean arrival by about 9 ps at SS,
and with it the scan-out latches' lead, which scan_out setup at FF cannot
spare.

3. Result
=========

The flow of commit 5663277 rebuilt the layout from the placement on, and
the complete sign-off passed on it and was recorded.

.. code-block:: text

   PASS  slack        63 of 63 items passed, 642 s
   PASS  clocks       23 of 23 items passed, 2538 s
   figures: ... cell_area_um2=7201.5 wire_length_um=2.8901e+05 power_mw=48.342 period_ns=1.0667
            setup_slack_ns=0.025328 hold_slack_ns=0.009665 ...
   SIGNOFF PASS sfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   output_setup/func/FF 0.025328 ns (at least 0), u_tap.tdo_reg$_DFF_NN0_/QN to tdo
   port_skew/func/SS/clk 0.012869 ns (at most 0.053334), u_intake.ready_reg at 0.2856, mean 0.2727

The own checks passed on its final netlist, with the sign-off's
parasitics. The figures of both runs are compared below.

=============================================  ==========  ==========  ==========
Figure                                         Run 15      Run 18      Target
=============================================  ==========  ==========  ==========
insertion at SS, own check                     327.2 ps    311.1 ps    320 ps
insertion at FF, own check                     209.3 ps    202.6 ps
skew at SS, own check                          38.3 ps     27.3 ps     60 ps
skew at FF, own check                          36.3 ps     33.7 ps     60 ps
port-register spread at SS, own check          17.6 ps     18.2 ps     25 ps
least table margin at SS, own check            +0.9 ps     +2.0 ps     0 or more
setup slack, sign-off, worst                   +25.1 ps    +25.3 ps
hold slack, sign-off, worst                    +7.8 ps     +9.7 ps
scan_out setup at FF, layout's own view        +5.1 ps     +2.6 ps
SLVT share                                     11.03%      11.93%      25%
workload power                                 48.40 mW    48.34 mW
cells, routed, without taps                    49,721      50,105
=============================================  ==========  ==========  ==========

The scan, MBIST and TAP, reset X state and SLVT checks gave the same
results as in run 15, and the floorplan check and every own check failed
or stopped as they should on their bad inputs. Two more draws of DRC
windows (seeds 2 and 3) passed on this layout, and the hand-off views
were built again and read back (13 views).

4. Open
=======

The scan-out latches keep their lead through the early tap, and scan_out
setup at FF has only 2.6 ps in the layout's own view of all modes at
once (the sign-off, one mode at a time, reads TDO at FF as its tightest
output at +25.3 ps). A shallower west band would need more lead first.
The fitted pads mix RVT cells into the clock branches, whose tracking
between corners was judged only by the FF skew above. There is one
placement and one seed.
