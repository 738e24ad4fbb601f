.. ============================================================================
.. 01_first_flow.rst : first layout of the real netlist
.. ============================================================================

==================================
Run 01: first flow on the netlist
==================================

1. Setting
==========

The layout flow was first brought up on stand-in netlists, whose figures
say nothing of the design. This run is the first on a synthesized netlist
of the slot, an earlier one than that of the later runs (4,013 um2 of
standard cells). It went from the floorplan to the GDS and the ECO round
in about three minutes. Its reports were kept in the layout scratch
folder, from which this record is written.

2. Result
=========

The flow sized the core at 54% (163.3 um wide), found that a macro row
with 9 um channels and a 6 um west band did not fit, and widened the core
to hold it:

.. code-block:: text

   cells 4013.3 um2, macros 5617.9 um2, at 54%: core 17835.6 um2 -> 177.552 x 118.260 um
   (ratio 1.501, widened from 163.296 um to hold the macro row), utilization 45.87%

The stage summary (setup and hold over all modes at once, both corners,
extracted wires from 10_final on) read:

.. code-block:: text

   8_global_route   wns     8.0 ps  core    25.9 ps  tns       0.0 ps  hold    10.1 ps  cells  34834
   10_final         wns    10.3 ps  core    25.4 ps  tns       0.0 ps  hold     5.6 ps  cells  89581
   11_eco           wns    10.3 ps  core    25.4 ps  tns       0.0 ps  hold    12.4 ps  cells  89995

Global routing ended with overflow on one gcell edge, detailed routing with
no violation, and the floorplan check passed at both stages (8 and 11
checks). Clock insertion at SS was 338.5 ps with 25.3 ps of skew.

3. What was wrong or unchecked
==============================

The outline missed the 54% target by 8 points, which run 03 mends. The
TDO register was clocked on the rising edge of tck behind the tree, which
run 02 found and mends. No sign-off check was run on this layout.
