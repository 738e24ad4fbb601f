.. ============================================================================
.. 45_drc_draws_compact.rst : DRC draws on release 3.0's layout
.. ============================================================================

==============================================
Run 45: DRC draws on release 3.0's layout
==============================================

1. Run
======

The sign-off's DRC deck runs on 50 of the compact die's 247 windows a
draw. Three more draws ran on release 3.0's final layout (run 43's,
which run 44 rebuilt byte for byte), one after another beside run 44, at
three threads and the lowest priority:

.. code-block:: text

   signoff run signoff/sfu_compact.toml --only drc --seed N -j 3 --out build/signoff/drc_compact_seedN
   make compact-drc-windows COMPACT_DRC_RUNS="build/signoff/sfu_compact build/signoff/drc_compact_seed2 ..."

2. Result
=========

Every draw passed, and the four together checked 121 of the 247 windows:

.. code-block:: text

   run build/signoff/sfu_compact: 50 windows, 50 new, 50 of 247 covered
   run build/signoff/drc_compact_seed2: 50 windows, 32 new, 82 of 247 covered
   run build/signoff/drc_compact_seed3: 50 windows, 20 new, 102 of 247 covered
   run build/signoff/drc_compact_seed4: 50 windows, 19 new, 121 of 247 covered
   covered 121 of 247, unchecked 126

The draw of seed 3 found markers in 14 of the rule classes that stock
blocks break too, one more than the others, and the deck judges none of
them. The 126 windows left unchecked lie in every row of the die, most
over the tables' rows (rows 4 to 12), so they are not known to be clean.
