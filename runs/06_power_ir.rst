.. ============================================================================
.. 06_power_ir.rst : workload power and static drop
.. ============================================================================

==============================
Run 06: power and drop
==============================

1. Setting
==========

The drop limit is 2.4% per rail at the workload's power. The sign-off runs
the bench's workload on the final netlist at TT and feeds each rail at the
power sources of its configuration, which stand on the M9 straps under the
bumps. Those sources were written for the widened core of runs 01 and 02,
whose last column of bumps lies outside the 54% die. They were written
again from the final DEF of run 04 with the project's bump script, first
into a scratch copy of the configuration for this run and then into the
configuration itself.

2. Result
=========

.. code-block:: text

   PASS  power        4 of 4 items passed, 242 s
   PASS  ir           2 of 2 items passed, 408 s
   power total pass 20.56 mW on the run test=workload, mode func, corner TT
   ir drop/VDD pass 0.831 % (at most 2.4), 5.82 mV at clkbuf_leaf_48_clk (144.072, 101.25)
   ir drop/VSS pass 0.57943 % (at most 2.4), 4.06 mV at gen_lane[3].u_lane.mantissa8[18]$_DFF_P_ (151.659, 13.5)

Of the 20.56 mW, 8.65 mW is the tables', 1.70 mW the clock's and 1.11 mW
leakage. The drop is worst at the east edge, beyond the last column of
bumps, as in the layout's own analysis. That analysis, at SS with the
default activity of every net (104 mW), read 4.5% on VDD and 5.4% on VSS.

The figures are listed below.

==================  ==================  ==================
Figure              Sign-off, TT        Layout, SS
==================  ==================  ==================
power               20.56 mW            104 mW
drop on VDD         0.83% (5.82 mV)     4.47% (28.2 mV)
drop on VSS         0.58% (4.06 mV)     5.42% (34.2 mV)
limit               2.4%                -
==================  ==================  ==================

The grid was left as it was. M8 and M9 carry only the supply, and signals
stay on M2 to M7.

3. Open
=======

The tables count only their Liberty power, so the figure is an estimate,
as the sign-off notes. Current density is not judged.
