.. ============================================================================
.. 12_drc_draws.rst : three more draws of the DRC windows
.. ============================================================================

=================================
Run 12: more DRC windows
=================================

1. Run
======

The sign-off's DRC deck runs on 41 of the die's 204 windows, drawn by its
seed. On the layout of run 09 (repeated exactly by run 11), the drc check
was run again with three other seeds, each into a folder of its own:

.. code-block:: text

   signoff run signoff/sfu.toml --only drc --seed 2 -j 5 --out build/signoff_drc_seed2
   signoff run signoff/sfu.toml --only drc --seed 3 -j 5 --out build/signoff_drc_seed3
   signoff run signoff/sfu.toml --only drc --seed 4 -j 5 --out build/signoff_drc_seed4

2. Result
=========

.. code-block:: text

   seed 2  PASS  drc  3 of 3 items passed, 700 s
   seed 3  PASS  drc  3 of 3 items passed, 748 s
   seed 4  PASS  drc  3 of 3 items passed, 755 s
           note: the deck ran on 41 of the die's 204 windows; --seed draws others

3. Open
=======

The four draws hold 164 windows, but they may repeat one another, and
which windows each drew was not read. Windows outside every draw rest on
the count of the router's cuts near the full adders' own cuts over the
whole DEF, which is 0 (run 09).
