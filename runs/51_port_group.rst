.. ============================================================================
.. 51_port_group.rst : release 3.1's port registers' clock group fitted
.. ============================================================================

=======================================================
Run 51: release 3.1's port registers' clock group fitted
=======================================================

1. Cause
========

Run 48 signed off release 3.1 with the port registers' clock arrivals
spread over 26.7 ps at SS, over the plan's 25 ps target for that group
(release 3.0: 23.2 ps). The arrivals of the 729 port registers on run 48's
final layout, read by branch tap and by the leaf buffer that drives each
one, at SS on the flow's own extraction (27.4 ps there):

.. code-block:: text

   branch   registers   earliest    latest     mean
   west         440     288.3 ps   311.9 ps   299.9 ps
   lane 1       154     285.5 ps   293.0 ps   288.2 ps
   lane 5        90     284.4 ps   295.1 ps   290.0 ps
   lane 0        45     296.5 ps   298.0 ps   297.5 ps

The latest are the intake's registers (``u_intake.next_word``) behind two
gated trees in the west band, their leaves at 305 to 312 ps; the earliest
are lane operand registers (``operand3``, ``window_shift3``) behind the
lane 1 and lane 5 taps, at 284 to 290 ps. The branch padding balances
each branch by the mean of all its registers, so the group's two ends lie
in different branches and inside the west branch, and no branch tap can
move one end without the other.

2. Change
=========

After the tree and its padding, and ahead of the repair behind the tree,
release 3.1's tree stage now fits the group (``flow/spares/port_group.tcl``,
sourced by release 3.1's stage hook; release 3.0's scripts are unchanged).
The cell that drives the latest port register, or one of the two above it,
is sized one step stronger, or the cell that drives the earliest one step
weaker, one step at a time. A step is kept where it narrows the group, does
not widen the skew over every register and table, and takes no table's
clock closer to its address registers than the padding's margin (3 ps) or
than it stood before. Cells of the trunk, the taps and pads and the
tables' gates are not touched. Sizing the leaf buffer of the latest
registers up made them later (the larger input loads the buffer above),
so the steps that the fit kept are all one level above the leaves:

.. code-block:: text

   port group: 729 port registers of 5695 pins, spread 24.1 ps, skew 26.8 ps
   round 0, clkbuf_0__006463_ BUFx12f to BUFx12, spread 22.7 ps
   round 1, clkbuf_1_0__f__006399_ BUFx12f to BUFx16f, spread 22.5 ps
   round 2, clkbuf_2_1__f__006398_ BUFx12f to BUFx12, spread 22.3 ps
   round 3, clkbuf_0__006465_ BUFx12f to BUFx12, spread 21.3 ps
   round 4, clkbuf_1_0__f__006461_ BUFx12f to BUFx12, spread 20.9 ps
   port group: 5 steps, spread 20.9 ps, skew 26.8 ps

The figures in the fit are the flow's estimate from placement, before the
repair behind the tree.

3. Result
=========

The layout was built again from release 3.1's floorplan with the fit in
its tree stage (``make spares-layout``), once at four threads and again
from the tree stage at eight, the pinned count of ``make signoff``: both
gave the same final DEF (SHA-256 347da7d8). The stages before the tree
gave the same detailed placement as run 48 (DEF SHA-256 570e4c32). Figures at SS on the flow's own extraction of the final layout,
from each layout's ``10_final.clock.rpt`` and stage summary:

==================================  ==============  ==============
Figure                              Run 48          Run 51
==================================  ==============  ==============
port registers, tree stage          24.5 ps         20.9 ps
port registers, final layout        27.4 ps         22.8 ps
earliest and latest port register   284.4, 311.8    288.2, 311.0
clk skew, final layout, SS          37.6 ps         38.9 ps
clk insertion, final layout, SS     315.1 ps        316.2 ps
clk skew, final layout, FF          20.1 ps         19.1 ps
worst setup, SS, final              +17.2 ps        +24.7 ps
worst setup, FF, final              +9.9 ps         +8.3 ps
worst hold, SS and FF, final        +25.5, +9.5 ps  +24.2, +9.5 ps
cells at the end (fill included)    100,696         103,688
global-route overflow, before and   6 and 1 gcell   14 and 6 gcell
after repair                        edges           edges
detailed-route violations           0               0
==================================  ==============  ==============

The group meets the plan's 25 ps at the flow's extraction, 2.2 ps inside
it. The six gcell edges left after repair lie in two groups of three
(usage one over capacity), on lane 5's channel at y 77 um and on lane 4's
column at x 78 um, and detailed routing ended with no violation, which
the floorplan rule of the design review (R31) accepts. The skew over every register and table rose by 1.3 ps at SS on the
final layout (the fit held it at its estimate), well inside the plan's 60
ps and the 80 ps limit. The sign-off's figures of this layout are given
in run 52.
