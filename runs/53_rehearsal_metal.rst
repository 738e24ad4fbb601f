.. ============================================================================
.. 53_rehearsal_metal.rst : metal-only rehearsal on run 52's layout
.. ============================================================================

=================================================================
Run 53: metal-only rehearsal on release 3.1's final layout again
=================================================================

1. Run
======

Release 3.1's layout changed in run 51, so the rehearsal stage
(implementation specification, section 15.8) ran again, unchanged, on run
52's final database into ``build/sfu_metal``, at four threads, as the
second half of ``make signoff-release_3.1 SIGNOFF_FLAGS=--record``:

.. code-block:: text

   make metal-synth metal-layout metal-gds metal-handoff
   make metal-tb-diff metal-tb-diff-cases metal-bench-cases
   signoff run signoff/sfu_metal.toml --record
   make metal-drc-draws          (seeds 2 to 10, beside the sign-off)
   make metal-own-checks

The rehearsal is not a release and has no views folder. Its stage finds
every object by query, so it chose its changes again on the new layout.

2. Changes
==========

The stage's edit report lists three changes and nothing else:

- Version field to 6 (IDCODE 0x65F75001): bits 28 and 29 of the IDCODE
  change from their ``u_other`` tie to the other cell of their revision
  pair, on M1 and M2 beside the pair. Bits 30 and 31 are unchanged.
- ``spare_clk_10_buf0``, a spare buffer of a group in channel 2, takes
  over the loads of the hold buffer ``hold5721`` there (run 49:
  ``hold5694``), 1.94 um away: the spare's input joins the old buffer's
  input net, and the old buffer stays placed with its output open.
- ``spare_clk_46_dff0``, a spare flip-flop in a south strip, clones the
  lane register ``gen_lane[2].u_lane.flush``: its D and clock come from
  the register's, and it drives two of the register's four loads.

11 nets changed: 7 routed again, the 2 version nets wired in place beside
their pair, and 2 tie nets that only lost a pin and keep no wire. All
other nets were held as special wiring during the route and spliced back
into the DEF byte for byte. Changed layers: M1 to M5 and V1 to V4 (the
vias of the changed nets are VIA12 to VIA45); the sign-off's frozen
table holds M6 and above and V5 and above equal to release 3.1's. Cells
added 0, moved 0, removed 0.

3. Slack of the changed paths, no repair
========================================

From the stage's timing report on the final database with its extracted
parasitics, one corner loaded at a time, in ps
(``build/sfu_metal/reports/14_metal_paths.txt``):

.. code-block:: text

   path                                      setup SS  setup FF  hold SS  hold FF
   spare buffer output (channel 2)            +665.2    +817.2   +155.8   +49.7
   clone D (spare_clk_46_dff0)                +289.5    +669.1   +146.6   +63.8
   cloned register D (flush)                  +278.8    +663.8   +148.2   +67.7
   clone's loads, first                       +578.6    +809.5   +135.0   +61.9
   clone's loads, second                      +182.8    +557.2   +112.6   +57.8

Every changed path has more than the 40 ps of setup at SS that a fix with
spares needs (review finding R38).

4. Sign-off and own checks
==========================

.. code-block:: text

   SIGNOFF PASS sfu_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table held base layers, ports, pins, outline and every layer
from V5 to the pad layer with 0 changes. The sign-off's figures were
written to ``runs/signoff.csv`` (row ``sfu_metal``) and equal release
3.1's of run 52 but for the wire: setup +18.6 ps, hold +9.4 ps, power
49.01 mW, wire 293,274 um (release 3.1: 293,271 um).

The rehearsal's own checks passed, and every bad input failed or stopped
as it should:

.. code-block:: text

   tb diff: PASS 6 files, 1 line differs, the IDCODE 0x65F75001
   metal_bench_idcode_version: fails as it should, IDCODE reads 55f75001
   metal-cases: a moved held net stops the splice; a short stops the final stage
   mbist check: PASS IDCODE 65f75001, BYPASS, MBIST clean, 4 fault runs
   bad_mbist_release31 (release 3.1's netlist): fails as it should, reads 55f75001

5. DRC windows
==============

``make signoff-release_3.1`` drew seeds 2 to 10 beside the sign-off; all
nine draws passed. Its window check stopped on seed 10: two of that
draw's window files were counted on one window. One of them lies mostly
over a table (column 17, row 9) and holds 12,107 shapes, most of them
those of the cells on column 16's east edge, and the window count's vote
by layer extents placed it on column 16. The count now places each file
by the centre of its shapes shorter than 3 um, with a bad input of its
own (``make drc-windows-cases``: a window over a table beside its
neighbour's edge cells, which the vote put on one window). On the
sign-off draws of releases 1.0, 2.0, 3.0, 3.1 and the rehearsal and on
seed 2 of the rehearsal, both ways place every window alike; the other
draws were not compared.

With the new count, the sign-off's draw and seeds 2 to 10 checked 170 of
the 247 windows and 8 of the 9 that hold a changed shape; column 4, row
11 was left. To find draws that reach it, further seeds were started and
stopped once their window files were written (seeds 11 to 62 and 71 to
92; the sign-off writes every window file before its deck runs), and
four were then drawn in full, at three threads each. All four passed:

.. code-block:: text

   seed   changed windows checked
   11     12/0 12/1 13/1 14/9
   12     12/0 12/1 13/9 5/12
   51     12/1 13/1 13/9 4/11 5/11
   92     12/0 5/11 4/12

Judged together (``make metal-own-checks``, which runs
``metal-drc-windows`` over the sign-off's draw and seeds 11, 12, 51 and
92), every changed window was checked:

.. code-block:: text

   run build/signoff/sfu_metal: 50 windows, 50 new, 50 of 247 covered
   run build/signoff/drc_metal_seed11: 50 windows, 35 new, 85 of 247 covered
   run build/signoff/drc_metal_seed12: 50 windows, 24 new, 109 of 247 covered
   run build/signoff/drc_metal_seed51: 50 windows, 17 new, 126 of 247 covered
   run build/signoff/drc_metal_seed92: 50 windows, 19 new, 145 of 247 covered
   changed: 0 cells added (0 of them fill and decap), 0 removed, 11 nets changed, in 9 windows, 9 checked, 0 unchecked
   drc windows: PASS every window with added cells or changed nets was checked

Of the 13 full draws on this layout, only seed 51 drew column 4, row 11,
and only seeds 9 and 92 column 4, row 12: windows that lie mostly over a
table come up seldom. ``make signoff`` now runs seeds 11, 12, 51 and 92
(``METAL_DRC_SEEDS``). Review finding R37 is closed by this run.

6. What was not checked
=======================

The draws cover 170 of the die's 247 windows with seeds 2 to 10, and 145
with the four seeds that ``make signoff`` runs; the windows with no
changed shape are release 3.1's, which its own sign-off judged on 50 of
them.
