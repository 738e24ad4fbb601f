.. ============================================================================
.. 14_clock_trunk.rst : clock trunk trials on the first six-lane placement
.. ============================================================================

=========================================
Run 14: clock trunk on six-lane placement
=========================================

1. Structure
============

The clock of the six-lane block is built as the plan's trunk (plan,
section 8.1, and review finding R19). A BUFx16f at the clk pin drives a
double-width M6 and M7 feed to the middle of the trunk, where a second
BUFx16f drives the trunk along the lower edge of the macro band
(y = 49.9 um, x = 22.7 to 183.1 um, fed at x = 102.9 um). Nineteen BUFx12
taps hang on the trunk: one for each lane column, one for the west band
and one for each table's clock gate. Sinks are given to the taps by their
position, with the column edges taken from the tables.

The tree builder then runs over the tap nets, so that each branch is one
tree through its clock gates. Branches come out 6 to 9 cells deep in the
lane columns, 7 to 8 in the west band and 3 to 4 for the tables. The
shallow branches are padded one LVT BUFx4 at a time up to the latest
branch, and weaker tap cells take up what is left below half a buffer.
Each table takes the tap cell that times closest to its aim. The clock
cells are SLVT. The scan-out lockup latches hang on one repeater at their
centroid, behind the early buffer at the pin, and the delay chain of the
four-lane tree is gone.

2. Trials
=========

The trials ran on the placement of run 13 and were measured by the
project's clock check on the extracted layout (functional constraints,
5% derate).

===================================================  ==========  ==========  ==========
Figure                                               First       Routed      Target
===================================================  ==========  ==========  ==========
insertion at SS                                      353 ps      310.0 ps    320 ps
skew at SS, every register and table clock pin                   37.8 ps     60 ps
skew at FF                                                       32.3 ps     60 ps
port-register spread at SS (729 registers)                       17.9 ps     25 ps
least lead of a table address register at SS                     +3.0 ps     0 or more
scan_out setup at FF, layout's own view              -8 ps       +11.7 ps    0 or more
clock slew at register pins                                      38.7 ps
===================================================  ==========  ==========  ==========

The first trial came out at 353 ps, and its scan-out leads fell to 62 ps
at FF. Routed, it then missed scan_out setup at FF by 8 ps, because the
latch taps far from the pin saw 130 ps edges. The latches now hang on one
repeater, which fixed that. A table taking a weaker tap cell did not
always arrive later, and one table ended 19 ps past its aim as the latest
pin, so every tap cell is now timed before a table takes one.

The deepest branch is the west band (1,612 sinks), not a lane column, so
the lanes took one or two pads each (nine in all) and table 5b one. The
west band's depth and table 5b set the insertion delay. Lowering it
further would cut the scan-out lead, which is thin at FF. The skew comes
from the spread inside the branches (about 20 to 25 ps) and the pad steps.

3. Open
=======

The tables' clock gates are ICGx1 cells, which drive the 25 fF table clock
pin with a 231 ps edge. The sign-off's clock slew limit is counted at
register clock pins, and the tables' pins passed its clocks check in run
15. At FF the tables' clocks lead their address registers by up to 26 ps,
where setup has room to spare. The trunk's M6 and M7 layers are set only
for the tree builder's session, and the router kept the trunk there
without being held to it.
