.. ============================================================================
.. 20_coverage_estimate.rst : stuck-at coverage of random scan patterns
.. ============================================================================

==============================================
Run 20: stuck-at coverage of random patterns
==============================================

1. Run
======

The hand-off notes had no figure for the scan test. ``make
coverage-estimate`` (``scripts/fault_sample.py`` of commit 8864c75) was
run on the final netlist and chain file of run 18, with a sample of 4,000
of the 405,294 uncollapsed pin faults, 4,096 random patterns, seed 1 for
both, and 20 faults cross-checked against a run that evaluates every
node. It took 45 s with 4 workers. The method and the classes are in the
coverage estimate document.

.. code-block:: text

   fault sample: universe 405294 stuck-at faults, uncollapsed, on 202647 connected pins of 50093 cells
   fault sample: sample 4000 faults (seed 1), 3841 simulated with 4096 random patterns
   as built, capture                                 3074    76.85%  75.52% to 78.13%
   as built, capture and chain test                  3437    85.92%  84.81% to 86.97%
   table bypass                                      3549    88.72%  87.71% to 89.67%
   fault sample: cross-check of 20 faults with every node evaluated agrees

2. Results
==========

The estimate and the checks made on it are listed below.

=======================================  ==========  ==================  =============
Run                                      Faults      Capture             With chain
                                                                         test
=======================================  ==========  ==================  =============
sample, 4,096 patterns                   4,000       76.85% (75.5-78.1)  85.92%
sample, 16,384 patterns                  4,000       78.22% (76.9-79.5)  87.30%
whole universe, 4,096 patterns (506 s)   405,294     76.57%              85.47%
sample on the main build of a later      4,000       77.85% (76.5-79.1)  86.42%
layout (not run 18)
=======================================  ==========  ==================  =============

The whole universe falls inside the sample's intervals. The later layout
shows that the script runs on another netlist of the same design; its
figures are not those of run 18.

Three findings stand out. 3.5% of the faults are on cell inputs joined to
another input of the same cell (mostly AO32x1 with A2 and A3 on one net),
which no pattern can detect. The six low-half holding registers never
capture, because their clock gates open only when the slot is drained,
which random loads do not give. The table bypass is worth 2.8% and 16
observe points 1.1%, no more than 4 faults of the sample each.

The event-driven fault simulation was also compared, before the run, with
a full evaluation of the netlist for 400 faults at 256 patterns, and gave
the same first detecting pattern for every one.

3. Bad inputs
=============

``make coverage-estimate-cases`` gives each bad input to the script, which
must refuse it with exit 2.

.. code-block:: text

   tests/cases/bad_coverage_cell.v: stops as it should: fault sample: cannot run: cannot model cell
       SDFRQx1_ASAP7_75t_R of instance u_intake.ready_reg$_DFF_PN0_: no such cell in the Liberty files
   tests/cases/bad_coverage_chains.txt: stops as it should: fault sample: cannot run: chain 0 names
       register gen_lane[0].u_lane.product_sum7[99]$_DFF_P_, which is not in the netlist

4. Not checked
==============

The chain test, the MBIST and the TAP test were not simulated. The chain
test's classes (clk tree, shift path, scan enable) are credited to it. The
capture model was not compared with the simulator on the netlist. Its
clock-gate and reset-synchronizer behaviour rests on the Liberty functions
and the interface document. The run 18 netlist was the copy in this
branch's build folder, since the main build has been rebuilt since.
