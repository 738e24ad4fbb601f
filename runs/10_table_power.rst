.. ============================================================================
.. 10_table_power.rst : drop with the tables at their specified power
.. ============================================================================

====================================
Run 10: drop with 1.5 mW a table
====================================

1. Setting
==========

The workload reads each table in only part of its cycles and gates the
other, so in run 09 the tables drew their Liberty power alone, about
1.1 mW each. The sign-off configuration now adds the 1.5 mW of the
requirements to each table on top of that. The power and drop checks were
run again on the layout of run 09 with that setting, and their figures
were recorded.

2. Result
=========

.. code-block:: text

   power total pass 32.77 mW on the run test=workload, mode func, corner TT
   ir drop/VDD pass 1.4669 % (at most 2.4), 10.3 mV at gen_lane[3].u_lane.u_table_b.u_sram.u_macro (156.104, 89.856)
   ir drop/VSS pass 0.83643 % (at most 2.4), 5.85 mV at gen_lane[1].u_lane.u_table_b.u_sram.u_macro (78.344, 89.472)

The figures of both runs are listed below.

==================  ================  ================
Figure              Run 09            Run 10
==================  ================  ================
workload power      20.77 mW          32.77 mW
tables              8.65 mW           20.65 mW
drop on VDD         0.82% (5.77 mV)   1.47% (10.3 mV)
drop on VSS         0.60% (4.20 mV)   0.84% (5.85 mV)
==================  ================  ================

The worst drop moved from the standard cells to the tables, and VDD keeps
0.93 points below the limit of 2.4%. The grid was left as it was.

3. Open
=======

Only power and drop were run with the new setting. The other checks do
not read it.
