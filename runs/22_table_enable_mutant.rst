.. ============================================================================
.. 22_table_enable_mutant.rst : the last mutant survivor and its assertion
.. ============================================================================

=============================================
Run 22: table enables held to their beats
=============================================

1. Cause
========

After run 16 one mutant of the sign-off's control draw survived:
``sfu_lane_reduce.v:255``, table B's read enable stuck at 1 (in lane 3 of
the draw). The extra reads reach only the macro's pins, no output changes,
and nothing in the testbench looked at the tables' pins, so no run could
fail on it.

2. Fix
======

The coefficient macro's model now records each instance's name and, once
the testbench switches the record on, its enable, write and address at
each clock edge. The testbench reads the record at each falling edge and
holds every table read to the beats it has issued. Each operand of a
defined function must read exactly the table that its function and region
call for (Transcendental slot: datapath, section 3.1), in its own lane,
four edges after its grant, or five for words 2 and 3 of a pair-group
beat. Any other read fails the run, in idle cycles too, and so does a due
read that never comes. An edge at which all twelve tables are enabled
alike is an MBIST access, and no beat may be due then. The design was not
changed. The testbench document describes the check and its limits.

3. Result
=========

The checks below were run on the testbench of commit cd5a96c, each with
``-j 4`` and a folder of its own.

====================================  ==========================================================
Check                                 Result
====================================  ==========================================================
design, bench, coverage               pass, 8.7 s of simulation for all runs, figures unchanged
                                      (10.667 cycles, latency 10, 16.0 on one port)
mutants                               30 of 30 drawn and 20 of 20 control, no survivor (before:
                                      30 of 30 and 19 of 20)
gatesim                               24 of 24 runs pass on the synthesized and final netlists
mutant 107 patch on a copy            8 of 12 runs fail, for example ``table B read in lanes {3}
                                      with no beat calling for it``. The four MBIST fault runs
                                      issue no instruction and pass.
====================================  ==========================================================

Mutant 107 is now caught by the workload run. The check does not hold the
table address, which only a result can show, nor the writes of a table
load, and it recognises an MBIST access by its pattern across the twelve
tables rather than by the mode.
