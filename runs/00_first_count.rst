.. ============================================================================
.. 00_first_count.rst : first synthesis count and the number of lanes
.. ============================================================================

========================================
Run 00: first count and number of lanes
========================================

1. Count
========

The first synthesis of the whole RTL at four lanes, at SS with LVT first,
gave the figures below (``build/sfu/synth/results.txt``).

.. code-block:: text

   cells 30054
   registers 3625
   area 9573.134

A build with the hierarchy kept put each lane at about 7,000 cells when
flattened, and the control, MBIST and TAP at about 2,000. Of the
registers, 3,611 have scan twins and 14 have an asynchronous reset (the two
reset synchronizers and the TAP). There are 55 clock gates, ten in each
lane and fifteen in the control. SLVT cells are 6.9% of the total.

2. Decision
===========

The layout of run 07 placed 33,260 cells, about 7,800 a lane with its
share of the tree and repairs. The rule of the plan picks the number of
lanes whose placed count comes nearest 51,000, as listed below.

======  ==============================  ===============
Lanes   Placed cells                    From 51,000
======  ==============================  ===============
4       33,260, built                   17,740
5       about 41,000, projected         about 10,000
6       about 49,000, projected         about 2,000
======  ==============================  ===============

The rule calls for six lanes. The plan allows more than four only with a
second write-back port, a buffer between the quads and the lanes and two
macro rows, reviewed before their RTL, so the block was built with four
lanes and the count is recorded in the implementation specification,
section 9.2. No logic was added to reach a size.
