.. ============================================================================
.. 49_rehearsal_metal.rst : metal-only rehearsal on release 3.1's final layout
.. ============================================================================

=================================================================
Run 49: metal-only rehearsal on release 3.1's final layout
=================================================================

1. Run
======

The rehearsal stage (implementation specification, section 15.8) ran on
run 48's final database into ``build/sfu_metal``, at four threads, on the
stage scripts of commit 021c10c and the rules of commit a5aae78. It was
then signed off with the record written, with no repair step, and its own
checks ran:

.. code-block:: text

   make metal-synth metal-layout metal-gds metal-handoff
   make metal-tb-diff metal-tb-diff-cases metal-bench-cases metal-cases
   make check-mbist check-mbist-cases NL_RELEASE=metal
   signoff run signoff/sfu_metal.toml --record
   signoff run signoff/sfu_metal.toml --only drc --seed N -j 3 --out build/signoff/drc_metal_seedN
   make metal-drc-windows METAL_DRC_RUNS="build/signoff/sfu_metal build/signoff/drc_metal_seedN ..."

The sign-off waited for the lock of a clean-checkout sign-off that ran
beside it and took 105 minutes from its start, most of it in that wait.
The rehearsal is not a release and has no views folder.

2. Changes
==========

The stage's edit report lists three changes and nothing else:

- Version field to 6 (IDCODE 0x65F75001): bits 28 and 29 of the IDCODE
  change from their ``u_other`` tie to the other cell of their revision
  pair, on M1 and M2 beside the pair. Bits 30 and 31 are unchanged.
- ``spare_clk_10_buf0``, a spare buffer of a group in channel 2, takes
  over the loads of the existing hold buffer ``hold5694`` there: the
  spare's input joins the old buffer's input net, and the old buffer
  stays placed with its output open.
- ``spare_clk_46_dff0``, a spare flip-flop in a south strip, clones the lane register
  ``gen_lane[2].u_lane.flush``: its D and clock come from the
  register's, and it drives two of the register's four loads.

11 nets changed, 9 of them routed again; all others were held as
special wiring during the route and spliced back into the DEF as they
were. Changed layers: M1 to M5 and V1 to V4; M6 and above and V5 and
above are identical to release 3.1's, as the sign-off's frozen table
holds. Cells added 0, moved 0, removed 0 (the frozen table's cell and
placement items and the stage's own count agree).

3. Slack of the changed paths, no repair
========================================

From the stage's timing report on the final database with its extracted
parasitics, one corner loaded at a time, in ps:

.. code-block:: text

   path                                      setup SS  setup FF  hold SS  hold FF
   spare buffer output (channel 2)            +670.9    +818.8   +155.2   +50.2
   clone D (spare_clk_46_dff0)                +287.6    +667.8   +140.4   +60.9
   cloned register D (flush)                  +276.4    +662.5   +142.2   +64.8
   clone's loads, first                       +574.5    +807.4   +137.3   +62.9
   clone's loads, second                      +183.4    +555.6   +114.8   +59.1

Every changed path has more than the 40 ps of setup at SS that a fix with
spares needs (review finding R38).

4. Sign-off and own checks
==========================

.. code-block:: text

   SIGNOFF PASS sfu_metal: 29 passed
   tb diff: PASS, 1 line differs, the IDCODE 0x65F75001
   check-mbist NL_RELEASE=metal: PASS IDCODE 65f75001; bad input (release 3.1's netlist) fails
   metal-cases: PASS (a moved held net stops the splice; a short stops the final stage)

The sign-off's figures were written to ``runs/signoff.csv`` (row
``sfu_metal``, commit 6836cc3) and equal release 3.1's: setup +19.8 ps,
hold +9.2 ps, power 49.02 mW, wire 291,449 um.

5. DRC windows
==============

The sign-off's draw and the draws of seeds 2 to 6 all passed and checked 7
of the 9 windows that hold a changed shape. The two windows left
unchecked are column 4, rows 11 and 12, which hold bit 28's change beside
the revision pairs. Draws of seeds 7 to 10 ran and passed, but the
machine that held them was replaced before their windows were judged.
``make signoff`` now runs the draws of seeds 2 to 10 beside the
rehearsal's sign-off and judges every window with them; its run record
gives the result.
