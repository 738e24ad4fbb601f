.. ============================================================================
.. 34_first_timing_1ghz.rst : release 1.1's layout timed at 1.0 GHz
.. ============================================================================

=============================================
Run 34: release 1.1's layout at 1.0 GHz
=============================================

1. Run
======

Before any change for the speed grade, release 1.1's final netlist was
timed on its own extracted parasitics (``build/sfu_eco/final``) with the
constraints of the speed grade, which are release 1.0's with a 1000 ps
period in func, capture and mbist. Each mode ran at SS and at FF in a
timer session of its own, and every endpoint with negative slack was
written with its class:

.. code-block:: text

   make speed-first

The report (``scripts/timing_classes.tcl``) names a class by the path's
ends: the output groups, rd_data into the lanes (through the pair group's
port select for lanes 4 and 5), the tables' pins, the write-back
registers, the MBIST controller, and a lane stage by the number that the
capturing register's name ends in. A cell is counted in the failing cones
when the worst path through one of its data outputs misses.

2. Result
=========

Setup fails at SS in func and capture on the same 243 endpoints, and in
mbist on 242 of them (the table address path is held out there by the
MBIST select). Nothing fails setup at FF, nothing fails in shift, and no
mode fails hold at either corner. The classes at SS in func are listed
below.

==================================  =========  ========  =========  =============================================
Class                               Endpoints  Worst     Total      Worst path
==================================  =========  ========  =========  =============================================
lane stage 5 (squarer, multiplies)  15         -44.2 ps  -329.3     lane 4, ``multiplier4`` to ``square5``
lane stage 6 (three-term sum)       71         -37.8 ps  -850.2     lane 1, table A read data to ``sum6``
lane stage 7 (carry-propagate add)  144        -30.9 ps  -1,635.9   lane 4, ``sum6`` to ``product_sum7``
lane stage 8 (normalization)        8          -18.1 ps  -85.5      lane 2, ``product_sum7`` to ``biased8``
write-back registers                3          -12.9 ps  -16.9      lane 3, ``biased8`` to ``out_result``
rd_data into the pair group         1          -31.7 ps  -31.7      ``rd_data[3]`` to lane 4's ``zeros3``
table address                       1          -41.1 ps  -41.1      lane 0, ``operand3`` to table B's
                                                                    ``addr_in[1]`` (estimate)
rd_grant, rd_reg and rd_quad        0          +76.5 ps             ``rd_reg[37]``
other outputs                       0          +60.3 ps             ``tdo``
MBIST, capture                      0                               as func, less the table address
==================================  =========  ========  =========  =============================================

The worst setup slack is -44.2 ps and the total -2,990.6 ps (-2,949.5 ps
in mbist). The lanes' failing endpoints spread over all six lanes (stage
7: 21, 19, 23, 32, 29 and 20 in lanes 0 to 5). The output groups at SS
read +107.5 ps at ``rd_grant``, +76.5 ps at ``rd_reg`` and ``rd_quad``,
+76.5 ps at the write-back port, +77.4 ps at ``scan_out`` and +60.3 ps at
``tdo``. Hold reads +26.6 ps at SS and +10.2 ps at FF. The table address
path ends at a macro pin whose setup comes from the tables' typical-only
view, so its figure is an estimate.

The failing cones at SS in func hold 6,088 cells, of which 502 are
registers and 1,542 are SLVT already. The other 4,546 exceed the about
4,250 SLVT cells that the 20% layout target leaves (implementation
specification, section 13.3), so SLVT alone on release 1.1's placement
cannot close the grade.

3. Decisions
============

- ``rd_grant``, ``rd_reg`` and ``rd_quad`` keep 76.5 ps or more at SS, so
  the free-port decode stays behind the usage register and the RTL changes
  only its IDCODE (design review record, R24).
- The misses sit in lane stages 5 to 8 of every lane, which a netlist and
  placement made for 1000 ps must take first: synthesis runs at 1.0 GHz,
  and the layout is placed again on release 1.0's floorplan.
- SLVT comes after that, within the 20% target, on what still fails.
