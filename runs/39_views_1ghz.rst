.. ============================================================================
.. 39_views_1ghz.rst : release 2.0 views and the stand-in top
.. ============================================================================

=============================================
Run 39: release 2.0 views at a stand-in top
=============================================

1. Run
======

Release 2.0's views were built from run 38's layout, read back and
copied into ``views/release_2.0``, and then timed in the stand-in top at
1.0 GHz with the sign-off's parasitics:

.. code-block:: text

   make speed-release-views
   make speed-views-at-top

The hand-off reads release 1.0's script with the 1.0 GHz mode files, and
its TAP table must give IDCODE 0x35F75001, which release 1.1's table fails
(``make speed-handoff-cases``).

2. Result
=========

.. code-block:: text

   handoff lef: 954 pins (952 signal on M4 and M5, VDD on M9, VSS on M9), ... 203.040 x 136.620 um
   handoff lib sfu_func_SS: 1908 timing arcs, wb_data[0] clock-to-output 429.6 ps (early 408.1 ps) at 5 fF
   handoff lib sfu_func_FF: 1908 timing arcs, wb_data[0] clock-to-output 255.7 ps (early 244.9 ps) at 5 fF
   handoff: 16 views in build/sfu_1ghz/handoff
   release-views: 14 files in views/release_2.0/

The clock-to-output of the write-back port fell from 451.2 ps at SS in
release 1.0's views to 429.6 ps, and its pins and outline are release
1.0's. The worst slack of each port group at the stand-in top is listed
in the integration notes, section 10.2. The figures that set the top's
margins are listed below in ps.

==========================  ==========  ==========  ============
Group and check             Block, FF   Top, FF     Difference
==========================  ==========  ==========  ============
``scan_out`` setup          38.8        15.8        -22.7
``tdo`` setup               30.6        16.3        -13.9
write-back hold             49.7        27.8        -22.8
``tms``, ``tdi`` hold       10.2        6.8         -3.4
==========================  ==========  ==========  ============

Outputs lose the spread of the block's reference register at a top, 34.8
ps at SS and 22.8 ps at FF, as for release 1.0 (35.3 and 22.7 ps). The
views' own hold error reaches -6.2 ps at SS on ``tms`` and ``tdi``, 2.3 ps
more than release 1.0's, so the notes ask the top for 7 ps of hold margin
at every input, where release 1.0's asked for 4.

3. Not checked
==============

Release 2.0's abstract was not held within release 1.0's, since its cells
and wires are new: a top level must read release 2.0's LEF. The TT models
were not timed at a top.
