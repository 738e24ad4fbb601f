.. ============================================================================
.. 28_eco_abstract.rst : release 1.1 ECO, gate places and the abstract
.. ============================================================================

=============================================================
Run 28: release 1.1 ECO, where the gates go and the abstract
=============================================================

1. Start
========

The ECO starts from release 1.0's final database (``11_eco.odb`` of the
unchanged flow, rebuilt byte for byte as in run 27). The enable paths were
read first on release 1.0's sign-off layout and parasitics at SS
(``make report-enable-slack SLACK_RUN=build/signoff/sfu``).

.. code-block:: text

   enable slack: mode func, corner SS, setup slack in ps, least first
      107.7  clock_gate   gen_lane[1].u_lane.u_table_a.u_macro_gate.u_icg/ENA
      107.7  read_flag    gen_lane[5].u_lane.u_table_a.read_pending$_DFF_P_/D
      ...
      139.5  chip_enable  gen_lane[5].u_lane.u_table_a.u_sram.u_macro/ce_in

The capture and mbist modes read the same, within 0.4 ps. Every place on
the path leaves room for a gate of about 20 to 30 ps, so the place was
chosen by the layout alone. Six tables' enable nets are driven by a hold
or repair buffer that feeds the pin alone, and six by an AO32 cell that
also feeds the table's clock gate and read flag.

2. Trials
=========

The hand-off LEF of release 1.1 must equal release 1.0's. The abstract
writer draws the block's metal in detail where it is sparse (the 1.08 um
strip beside each table's pins, the die's edge and the upper layers), so
any new wire there changes the file. The trials below were judged by the
check of the abstract (``scripts/lef_regions.py within``) on an abstract
written from the routed ECO.

===  ==============================================  ==========================================
Try  Place of the gates and routing                  Result
===  ==============================================  ==========================================
1    AND2 at each table's chip-enable pin, its net   routed clean; the LEF differs (863 diff
     split from the clock gate's                     lines) in the strips beside the pins
2    AND2 ahead of the enable net's last driver      routed clean; M3 to M7 obstruction
     (buffer input, or A1 and B1 of the AO32), net   outside release 1.0's in five places
     into the pin kept with its wire                 (up to 9.0 um2 on M6)
3    as 2, with an obstruction over every place      the free places were read as whole
     where release 1.0's abstract has no metal       polygons, whose boxes covered the die:
                                                     206,812 violations, stopped
4    as 3, free places as rectangles shrunk by       16 violations at the start, clean; one
     80 nm                                           M3 sliver of 0.017 um2 outside, beside
                                                     lane 1's table halo
5    as 4, shrunk by 20 nm (M2, M3) and 40 nm        8,996 violations at the start, 3,378
     (M4 to M7), to leave no room for a new wire     left; released wires moved by the
                                                     thousand, 1,674 um2 of M7 left free
6    as 4, new cells at least 2 um beyond a table    clean; every layer within release 1.0's
     halo                                            abstract, pins equal
===  ==============================================  ==========================================

Try 6 is the flow. The ECO's own abstract then reads, layer by layer:

.. code-block:: text

   lef regions: M3 0.0000 um2 outside the released obstruction, 0.0000 um2 of it left free
   lef regions: M4 0.0000 um2 outside the released obstruction, 1.2395 um2 of it left free
   lef regions: M6 0.0000 um2 outside the released obstruction, 0.5080 um2 of it left free
   lef regions: PASS 954 pins equal, every obstruction within the released one

So release 1.0's LEF is a true abstract of the ECO's layout, and the hand
off gives it for release 1.1. The places that the ECO left free (1.7 um2
on M4 and M6, where old wires of the rerouted nets ran) stay obstructed in
it, which is pessimistic for a top level and never wrong. The check stops
on an obstruction outside, a moved pin and a missing file
(``make eco-lef-cases``).

3. Layout's own timing
======================

The layout's constraints leave ``scan_en`` free so that the chains were
repaired with the rest. After try 2 they timed ``scan_en`` through the new
gates into the clock gates' enables and read flags, against half a period:

.. code-block:: text

   14_eco_start  wns -43.1 ps ... slow setup -43.1  hold 26.6  fast setup 9.0  hold 9.5
   Startpoint: scan_en (input port clocked by clk)
   Endpoint: gen_lane[2].u_lane.u_table_b.u_macro_gate.u_icg   -43.12

No sign-off mode times these paths, since every mode holds ``scan_en`` by
case analysis, and the repair that the miss called for added nothing. The
ECO's last stage now judges timing with paths from ``scan_en`` set apart,
and the own report of the ``scan_en`` delay covers them. With that the
layout reads as release 1.0 did:

.. code-block:: text

   14_eco_final  wns 9.0 ps  core 21.8 ps  tns 0.0 ps  hold 10.2 ps  cells 124452
                 slow setup 21.8 hold 26.6  fast setup 9.0 hold 10.2
   eco: no repair, setup 9.0 ps and hold 10.2 ps met

4. Cells
========

Thirty cells were added, in fill sites of the same threshold voltage, and
no cell of release 1.0 moved or changed (run 29). Eighteen AND2x2 gates
stand ahead of the enable drivers, one at each buffer's input and two at
each AO32 (inputs A1 and B1), and twelve INVx1 cells, one for each table,
take ``scan_en`` from the nearest buffer net of its tree with its
polarity, never from the port's own net. The IDCODE needs no cell: the A
inputs of the AO32 cells of bits 28 and 29 are exchanged, and their OR2
takes bit 30 in place of bit 29. The cells stand in the channels and
lane columns below the tables, with lane 5's table B gates beside their
AO32 driver in lane 4's column (picture ``doc/images/sfu_eco_cells.png``).

With the gates in place the least chip-enable slack at SS is +121.7 ps
(lane 5, table A, from +139.5), and the least of all enable paths +90.3 ps
(lane 5 table A's read flag, from +107.7), in all three modes. The AO32
tables lost nothing, because their worst path runs through the AND terms'
other inputs.

5. Not done
===========

The gate at the pin (try 1) was not signed off, since its abstract
differs. Tries 3 to 5 were stopped or discarded at detailed routing and
have no sign-off.
