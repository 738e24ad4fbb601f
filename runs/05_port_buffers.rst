.. ============================================================================
.. 05_port_buffers.rst : a buffer at every data port
.. ============================================================================

==============================
Run 05: port buffers
==============================

1. Cause
========

The sign-off's electrical check asks for a buffer or a pad at every port
that switches. In run 04, 589 ports met logic directly. The flow had no
step that buffers ports.

2. Fix
======

The detailed-placement stage now buffers every data input and output
before its repair (585 input and 179 output buffers, BUFx3). Clock ports
are left to their trees and early taps. The output buffers lengthen the
scan_out paths, which already had the least slack at FF. With one BUFx4
ahead of the clk tree, the flow's own timing read a miss there:

.. code-block:: text

   Startpoint: scan_lockup_out_12 (negative level-sensitive latch clocked by clk)
   Endpoint: scan_out[12] (output port clocked by clk)
   Corner: fast
     4    5.44   11.91   55.78  598.73 v clock_early_tap_3/Y (BUFx12_ASAP7_75t_L)
     1    7.36   18.83   32.21  631.36 v scan_lockup_out_12/Q (DLLx3_ASAP7_75t_SL)
     1    6.77    9.63   17.81  649.17 v output1932/Y (BUFx6f_ASAP7_75t_SL)
                                -14.96   slack (VIOLATED)

The second BUFx4 ahead of the clk tree was put back. Insertion at SS then
reads 340.6 ps, 10 ps under its limit, and the latches lead by 214 ps at
SS and 93 ps at FF.

The ECO round on the routed database also changed. With the placement's
hold margin of 10 ps it added 491 hold buffers on extracted wires for four
real misses in its own view. It now repairs hold without a margin and adds
nothing to this layout.

3. Result
=========

The sign-off's timing checks in every mode:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 194 s
   PASS  slack        63 of 63 items passed, 195 s
   figures: period_ns=1.0667 setup_slack_ns=0.018403 hold_slack_ns=0.007912

The figures of both layouts are listed below.

===========================  ==================  ==================
Figure                       Run 04              Run 05
===========================  ==================  ==================
ports without a buffer       589                 0
cells placed, routed         35,477              36,104
SLVT share                   16.5%               18.4%
clk insertion, SS (layout)   323.9 ps            340.6 ps
setup slack, sign-off        28.5 ps (FF)        18.4 ps (FF)
hold slack, sign-off         9.8 ps (FF)         7.9 ps (FF)
worst setup path             scan_out[14], FF    scan_out[12], FF
===========================  ==================  ==================

The own checks of scan shift, MBIST and TAP, the four-state check after
reset and the SLVT share passed on this layout (16 chains of 223 and 224
registers, IDCODE 0x15F75001, 18.40% SLVT).

4. Open
=======

The scan_out paths at FF keep only 18 ps, and clk insertion only 10 ps.
Each costs the other, through the clk chain. The clocks check was not
rerun here, and ran in the full sign-off of run 07.
