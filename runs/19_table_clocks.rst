.. ============================================================================
.. 19_table_clocks.rst : table clock edges, one-Vt clock tree, held trunk
.. ============================================================================

=================================================
Run 19: table clock edges and one-Vt clock cells
=================================================

1. Cause
========

Three weaknesses of the clock tree were left open by runs 14 and 18.

- Each table's clock pin (about 25 fF) was driven straight from its clock
  gate, an ICGx1 of LVT as the RTL names it. The edge at the pin was
  231 ps at SS and 150 ps at TT, well past the 60 ps that the sign-off
  holds register clock pins to at TT. The tables' typical-only view does
  not model what such an edge does to their clock-to-output and setup.
- The pads fitted in run 18 were three LVT and five RVT buffers in an
  SLVT tree, and the twelve table gates were LVT. Cells of other threshold
  voltages track the tree poorly across corners and under derate. At FF
  the tables led their address registers by up to 27.4 ps.
- The trunk's M6 and M7 were given to the router in the tree builder's
  session only, and nothing showed whether later routing, the ECO round's
  included, kept them.

2. Fix
======

2.1 Table clock edges
---------------------

Two fixes were tried at the CTS stage on the placement of run 18, as
listed below. Timed on run 18's routed layout with its parasitics, both
give the table clock pin an edge under 60 ps at TT (37 ps from an ICGx4,
35 ps from a BUFx4 at the pin).

==========================================  ===============  ===============
Figure at the CTS stage                     ICGx4 gate       ICGx1 gate and
                                                             BUFx4 at pin
==========================================  ===============  ===============
table lead over its address registers       99 to 109 ps     78 to 96 ps
at SS, before padding
pads behind the table taps                  54               43, and 12
                                                             pin buffers
insertion at SS                             306.5 ps         306.9 ps
skew at SS and FF                           29.9, 23.5 ps    30.2, 23.7 ps
gate in its floorplan place                 no, overlaps     yes
                                            the row-end cap
==========================================  ===============  ===============

The tree's timing was the same within a ps. The larger gate came earlier,
so it needed one more pad for each table, and it is wider than the place
that the floorplan keeps for the gate at the end of its channel row, where
it overlapped the end caps and failed the placement check until it was
shifted by hand. A buffer at the pin was chosen. Each table gate now
drives one BUFx4 of SLVT placed beside it, next to the pin, and the gate's
own edge into that buffer was about 11 ps at SS in a trial on run 18's
layout.

2.2 Clock cells of one kind
---------------------------

The pads are fitted among SLVT buffers only (BUFx2 to BUFx6f), and the
table gates are swapped to the SLVT ICGx1, which has the same footprint
and function. The lane gates were already SLVT after repair. Every cell of
the clk tree is now SLVT. Without the gate's slow edge the tables came 78
to 96 ps ahead of their address registers at SS, which the fitting rounds
take up with three or four pads each.

2.3 Trunk layers held
---------------------

The router was found to store the layer range given to a net with the
net in the database, and a later session's global routing kept to it (a range changed to M2 and M3 in one session was followed by the
next). The flow no longer depends on that. The trunk and early-trunk nets
carry their layers as a net property (``routing_layers``), and every
stage gives it to the router again when it loads its database. In a trial
ECO round whose edits took the wires off all four nets, the router routed
them again on M6 and M7. With the range dropped in the same trial, the
feed net took a wire 46 um from any of its pins below M6, and the trunk
net 5.0 um of M5 and 3.4 um of M4.

2.4 Clock check
---------------

The clock check now runs at TT as well, with the sign-off's TT
parasitics. It holds every table clock pin to 60 ps at TT, prints each
branch's mean at each corner and the threshold voltage of every cell on
the clk and tck trees, and reads every wire of the trunk and early-trunk
nets from the final DEF. A wire below M6 passes only within 1 um of the
outline of a cell on its net, which covers the vias and jogs into the
pins. A branch that mixes threshold voltages must meet the plan's targets
(insertion 320 ps at SS, skew 60 ps, port-register spread 25 ps) at every
corner. Three new bad cases fail it as they should.

=================================  ===========================================================
Case                               First failure
=================================  ===========================================================
``bad_clock_table_edge.tcl``       table clock slew 143.7 ps at table 0a from ICGx1, limit 60 ps
``bad_clock_mixed_branch.tcl``     branch lane2 mixes RVT and SLVT and misses the plan: port
                                   register spread 27.7 ps over 25 ps
``bad_clock_trunk_layer.tcl``      trunk clock_trunk_net has 20.00 um of M5 off the trunk
                                   layers M6-M7
=================================  ===========================================================

3. Result
=========

The flow of commit ed55103 rebuilt the layout from the floorplan on with
``make gds pictures`` (its ``cts.tcl`` differs from the run's in comments
only). The die is unchanged (203.040 x 136.620 um). The sign-off's slack,
electrical and clocks groups passed on it.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 785 s
   PASS  slack        63 of 63 items passed, 786 s
   PASS  clocks       23 of 23 items passed, 3632 s
   figures: period_ns=1.0667 setup_slack_ns=0.025225 hold_slack_ns=0.005033
   output_setup/func/FF 0.025225 ns (at least 0), u_tap.tdo_reg$_DFF_NN0_/QN to tdo
   hold/func/FF 0.005033 ns (at least 0), scan_in[3] to gen_lane[0].u_lane.u_table_a.read_pending$_DFF_P_/SI
   slew/func/TT 33.037 ps (at most 60), scan_lockup_out_0/CLK; 0 of 5813 pins over
   port_skew/func/SS/clk 0.012544 ns (at most 0.053334), u_intake.ready_reg$_SDFF_PP0_/CLK at 0.2853, mean 0.2728

The sign-off's clock slew counts 5,813 of the 5,825 clock pins, all but
the twelve tables, which the own check now holds.

The sign-off's equiv and rtl checks, which the gate's swap to SLVT
touches, passed on the final netlist (6 of 6 and 7 of 7 items). As in
run 18's sign-off, the rtl check rests 180 of its 18,272 compare points
on 20,000 random cycles.

The own clock check of commit 6ba193d passed at SS, TT and FF on the
final DEF with the sign-off's parasitics, and its six bad cases failed or
stopped as they should. The scan, MBIST and TAP, reset X state, SLVT and
floorplan checks passed, and each failed or stopped on its bad inputs.
Run 18's figures below are from the same clock check on run 18's layout
and parasitics.

=============================================  ==============  ==============  ==========
Figure                                         Run 18          Run 19          Target
=============================================  ==============  ==============  ==========
insertion at SS, TT, FF (ps)                   311.1, 237.8,   309.1, 238.4,   320 at SS
                                               202.6           205.6
skew at SS, TT, FF (ps)                        27.3, 25.4,     24.9, 20.8,     60
                                               33.7            23.9
port-register spread at SS (ps)                18.2            20.5            25
port skew at SS, sign-off (ps)                 12.9            12.5            53.3
clock slew at TT, sign-off, registers (ps)     34.1            33.0            60
least table margin at SS (ps)                  +2.0            +1.5            0 or more
greatest table lead at TT, FF (ps)             15.7, 27.4      3.8, 7.5
table clock slew at TT (ps)                    149.4 to 149.9  37.4 to 39.1    60
table clock slew at SS, FF (ps)                231.3, 106.6    56.1, 29.9
branch means at SS, lanes and west (ps)        291.4 to 297.2  292.4 to 297.0
branch means at FF, lanes and west (ps)        181.2 to 195.3  188.8 to 197.7
clk cells, SLVT, LVT, RVT                      1,075, 15, 5    1,151, 0, 0
tck cells, SLVT, LVT, RVT                      6, 5, 1         6, 5, 1
pads, pin buffers                              10, 0           54, 12
trunk wire off M6 and M7 (um)                  0 (not held)    0
setup slack, sign-off, worst                   +25.3 ps        +25.2 ps
hold slack, sign-off, worst                    +9.7 ps         +5.0 ps
cells of the layout, all with fill             125,123         124,300
SLVT share                                     11.93%          11.54%          25%
=============================================  ==============  ==============  ==========

The table margin at SS is 0.5 ps thinner and still positive. The tables
now follow their lanes across corners, so their lead at FF fell from
27.4 ps to 7.5 ps. The tck cells are the LVT delay chain at its port, its
SLVT tree and the RVT inverter ahead of the TDO register, which is a
single clock with no branch beside it. The worst hold slack fell to
+5.0 ps, on the path from scan_in[3] at FF.

4. Open
=======

The tables still have a typical view only, so their margins are
estimates, and the least at SS is 1.5 ps. Each table now hangs on three
or four pads, 55 cells in all with the pin buffers, where only one table
needed a pad in run 18. Hanging the tables lower in their lanes'
trees would need fewer cells but would tie their arrival to the tree
builder. The trunk's hold rests on the router keeping to its layer range
as far as it can, and the ECO trial above is a single trial. The hold
slack fell to +5.0 ps. The complete sign-off was not run on this layout
(DRC, LVS, power and drop among others), and there is one placement and
one seed.
