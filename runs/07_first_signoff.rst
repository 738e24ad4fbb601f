.. ============================================================================
.. 07_first_signoff.rst : first complete sign-off, V1 spacing in the GDS
.. ============================================================================

=================================
Run 07: first complete sign-off
=================================

1. Result
=========

The layout of run 05 went through every check of the sign-off in 20
minutes, and the run was recorded in ``signoff.csv``. All but one check
passed:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 187 s
   PASS  routing      6 of 6 items passed, 640 s
   FAIL  drc          3 of 4 items passed, 732 s
           fail rule/V1.S.2: 1171 of 'Min. corner-to-corner spacing between two V1 instances—both with
           a 5 nm M2 end-cap : 23nm' at (96.78, 37.97) in sfu, ... and 1168 more; stock blocks have none
           note: the deck ran on 41 of the die's 204 windows; --seed draws others
   PASS  ir           2 of 2 items passed, 772 s
   SIGNOFF FAIL sfu (not signed off): 27 passed; failed: drc; not applicable: frozen, antenna, rebuilt, levels, faults, record

The main figures are listed below.

=========================  ====================
Figure                     Value
=========================  ====================
setup slack                18.4 ps (FF)
hold slack                 7.9 ps (FF)
cells placed               33,260
cell area                  4,655.3 um2
utilization                57.7%
wire length                156,152 um
power, workload at TT      20.75 mW
drop                       0.83%
router violations          0
DRC markers, V1.S.2        1,171 in 41 windows
=========================  ====================

2. Cause
========

Every one of the 1,171 markers lies in a full adder (FAx1), and the router's
checker, which works from the technology LEF, sees none of them. The
adder's inputs A, B and CI are drawn as M1 fingers joined by V1 cuts under
an M2 bar, and the cell LEF gives fingers, cuts and bar as the pin. The
router entered such a pin with a cut of its own on a finger, one M2 track
from the cell's cut, for example at 96.78, 37.97 um:

.. code-block:: text

   V1 (96.778,37.98;96.796,37.998)     cut of the cell, under pin A's bar
   V1 (96.786,37.944;96.804,37.962)    the router's cut on pin A's finger

The two cuts stand 18 nm apart at their corners, against 23 nm.

3. Fix
======

The floorplan stage reads a copy of each cell LEF, written in the build
folder, in which the adder's inputs keep only their M2 bar, and the
fingers and cuts stand as obstructions. The router then enters these pins
on the bar, from M2 or from M3 above. The sign-off and the own checks go on
reading the kit's LEF, whose pins are the same nets.

A count of the router's V1 cuts closer than 23 nm to an adder's own cut, over
the whole routed DEF, went from 732 to 0. Run 08 is the sign-off of that
layout.
