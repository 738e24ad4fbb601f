.. ============================================================================
.. 08_adder_pins.rst : full-adder pins and the clk trunk, second sign-off
.. ============================================================================

=====================================
Run 08: adder pins and the clk trunk
=====================================

1. Changes
==========

The fix of run 07 was applied to the adder's inputs A, B and CI. With it the
placement moved, and clk insertion at SS rose to 354.3 ps with two BUFx4
ahead of the tree, over its limit of 350 ps. The clk port net then carried
the first chain cell and the four latch taps, spread along the north edge,
and the outside driver saw all of it. A BUFx16f trunk next to the pin now
drives the taps, so the port net is short. That cut insertion to 301.1 ps,
and a third BUFx4 in the chain then gave the latches back their lead:

==========================  ====================  ====================  ====================
Figure                      Taps on the port      Trunk, 2 x BUFx4      Trunk, 3 x BUFx4
==========================  ====================  ====================  ====================
clk insertion, SS           354.3 ps              301.1 ps              326.3 ps
clk skew, SS and FF         37.3 and 20.3 ps      37.1 and 20.0 ps      38.0 and 20.0 ps
clk latch lead, SS and FF   222.5 and 97.7 ps     184.5 and 81.1 ps     212.4 and 95.9 ps
==========================  ====================  ====================  ====================

2. Result
=========

The second complete sign-off, on the last of these layouts, was recorded.
Timing improved a little, and the DRC failure remained:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 242 s
   FAIL  drc          3 of 4 items passed, 896 s
           fail rule/V1.S.2: 859 of 'Min. corner-to-corner spacing between two V1 instances—both with
           a 5 nm M2 end-cap : 23nm' at (95.78, 39.32) in sfu, (96.53, 39.32) in sfu, ... and 856 more
   figures: ... cell_area_um2=4652.4 wire_length_um=1.5359e+05 power_mw=20.76 period_ns=1.0667
            setup_slack_ns=0.019734 hold_slack_ns=0.009593
   SIGNOFF FAIL sfu (not signed off): 27 passed; failed: drc

3. Cause
========

The adder's output CON is drawn like its inputs, with M1 fingers, two V1
cuts and an M2 bar, and the first fix had left it out. The router now
entered CON on its finger, one track above the cell's cut:

.. code-block:: text

   V1 (95.762,39.294;95.78,39.312)     the router's cut on CON's finger
   V1 (95.753,39.33;95.771,39.348)     cut of the cell, under CON's bar

Obstructions alone do not keep the router's cuts 23 nm from the cell's:
with the cuts of CON stated as obstructions but its fingers still a pin,
1,236 of its cuts stood closer than that. CON now keeps only its bar too,
and the count is 0 over the whole routed DEF. Run 09 is the sign-off of
that layout.
