.. ============================================================================
.. 04_early_taps.rst : early taps of clk and tck, first timing sign-off
.. ============================================================================

======================================
Run 04: early taps and timing sign-off
======================================

1. Cause
========

The scan-out lockup latches and the TDO register launch on the falling
edge into half-period output budgets, which count from the mean register
arrival of their clock. They need a clock about 200 ps ahead of that mean
(review finding R5). The clk latches had their tap on the port net ahead of
two BUFx4 in front of the tree. TDO had none worth the name: the tck tree
is only about 90 ps deep, so TDO led by 76 ps at SS (run 02). The two clk
buffers also brought insertion at SS to 349.1 ps in run 03, against a
limit of 350 ps.

2. Fix
======

Both trees now hang behind a delay chain at their port, made by one
procedure, and the early taps hang on the port net ahead of the chain. The
tck chain is five BUFx4, which moves the other 49 tck registers and leaves
TDO's inverter on the port. The clk chain was cut to one BUFx4. The
clock-tree and final stages report each tap's lead over the mean of the
other register pins of its clock, at SS (late) and FF (early).

3. Result
=========

The leads and clk insertion from the layout's extraction are listed below.

==========================  ===================  ====================
Figure                      Run 03               Run 04
==========================  ===================  ====================
chains, clk and tck         2 and 0 BUFx4        1 and 5 BUFx4
clk insertion, SS           349.1 ps             323.9 ps
clk skew, SS and FF         24.1 and 13.4 ps     24.0 and 13.4 ps
clk latch lead, SS and FF   227.4 and 102.5 ps   202.6 and 89.8 ps
TDO lead, SS and FF         180.9 and 94.2 ps    203.7 and 106.1 ps
==========================  ===================  ====================

This layout was the first to go through the sign-off's timing checks, in
every mode at SS and FF:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 141 s
           fail port_buffers: 589 ports meet logic with no buffer or pad between: op_data[0], ...
   PASS  slack        63 of 63 items passed, 142 s
   PASS  clocks       23 of 23 items passed, 983 s
           note: 17 listed registers are not held to the mean arrival
   figures: period_ns=1.0667 setup_slack_ns=0.028512 hold_slack_ns=0.009803

The worst setup slack was TDO at SS (93 ps) and scan_out[14] at FF
(28.5 ps), and the worst hold slack 9.8 ps at FF. The 17 registers that
the clocks check leaves out are exactly the 16 latches and TDO, which the
timing offsets of the sign-off configuration name. The clock check on the
sign-off's parasitics read 322.0 ps of insertion at SS and 23.2 ps and
13.9 ps of skew at SS and FF. The netlist check read IDCODE 0x15F75001.

4. Open
=======

No data port had a buffer of its own, which run 05 mends.
