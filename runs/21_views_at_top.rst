.. ============================================================================
.. 21_views_at_top.rst : hand-off views released and tried at a top
.. ============================================================================

==============================================
Run 21: hand-off views as a release, at a top
==============================================

1. Cause
========

The hand-off views of run 18 were read back but never tried at a top
level, none was committed, and the timing models covered the func mode
only. Their header said that the arcs leave out the 5% derate and that
setup and hold include it, which had not been checked. The top needs a
fixed release, shift-mode models for its chain concatenation, and the
margin it must keep where the views and the block's own timing differ.

2. Fix
======

``make handoff`` now writes func and shift models at SS, TT and FF, one
mode and corner a session, and ``make release-views`` copies every view
but the GDS, netlist and SPEF into ``views/``. Each committed view is
listed under ``[[rebuilt]]`` in the sign-off configuration. The writer's
own first line in the LEF and Liberty is replaced by a generated line.

The derate statement was tested by writing the SS model without the
derates. Every arc stayed the same, while the setup values fell by about
21 ps and the minimum period from 1050.2 to 994.9 ps. Without the clock
uncertainty only the minimum period moved (to 1018.2 ps). The header now
also gives the mean clock arrival, which read 258.8 ps at SS without the
clock pin's driver and 274.2 ps with it. It is measured with the driver.

``make views-at-top`` times each port group in the block, from the final
netlist with the sign-off's parasitics, and at a stand-in top that reads
the abstract and a model, in func and shift mode at SS and FF. Two traps
were met on the way. With ideal clocks at the top, the timer moved the
model's checks by its clock tree paths and rd_data read a setup miss of
50 ps, so the top's clocks are propagated. In shift mode the timer passes
no rising edge through a clock gate whose test enable is held at 1, so
the block's shift timing holds ``scan_en`` at the 5,557 scan flop enables
and leaves the 88 gates' test enables free.

3. Result
=========

The views are of run 18's layout (``11_eco.odb``, sha256 981149b8...),
from the flow of commit 52a42db and the scripts of commit d0f0818.

.. code-block:: text

   handoff lib sfu_func_SS: 1908 timing arcs, wb_data[0] clock-to-output 449.3 ps (early 428.4 ps) at 5 fF, rd_data[0] setup 116.2 ps, hold 139.6 ps
   handoff lib sfu_shift_FF: 1908 timing arcs, wb_data[0] clock-to-output 268.8 ps (early 257.3 ps) at 5 fF, rd_data[0] setup 13.9 ps, hold 119.0 ps
   handoff: 16 views in build/sfu/handoff
   PASS  rebuilt      14 of 14 items passed, 8 s
   standin-cases: a missing group fails the comparison as it should

``make handoff`` run twice from an empty hand-off folder gave all 17
files byte for byte equal, the GDS, netlist and SPEF included. With the
SDC's rd_data budget changed to 400 ps and one clock-to-output table of
``sfu_func_FF.lib`` raised by 5% in ``views/``, the check failed on both:

.. code-block:: text

   FAIL  rebuilt      12 of 14 items passed, 14 s
           fail views/sfu_func_FF.lib: 1 entries differ from build/sfu/handoff/sfu_func_FF.lib: sfu/bus/wb_data[0]/timing/cell_rise/values (263.07 against 250.54)
           fail views/sfu_func.sdc: differs from build/sfu/handoff/sfu_func.sdc

The comparison of the block and the stand-in top, in the layout of the
integration notes (section 7.3), is summed up below.

==========================================  ===================  ================
Figure                                      Before               After
==========================================  ===================  ================
timing models                               func, SS TT FF       func and shift,
                                                                 SS TT FF
committed views                             none                 14 files
sign-off ``rebuilt``                        not applicable       14 of 14 pass
mean clk arrival in the SS header           not given            274.2 ps
views' worst setup error (wb_* at FF)       not measured         -10.6 ps
views' worst hold error (wb_* at SS)        not measured         +2.5 ps
tdo setup at FF, block and top              +25.3 ps             +11.7 ps at top
scan_out setup at FF, block and top         +34.3 ps             +10.9 ps at top
==========================================  ===================  ================

The views agree with the block within 2.5 ps on hold and are up to
10.6 ps pessimistic on setup. At SS about half of that comes from the
hand-off's own extraction. The outputs lose 34.5 ps at SS and 22.3 ps at FF at a top
whose capture flops sit on a derated tree of the block's mean depth,
because the block counts output budgets from its reference register's
late arrival for setup and early arrival for hold.

4. Not checked
==============

The TT models were not tried at the top, and the capture and MBIST modes
have no model. The stand-in top has no placement or wires, so its
stand-in flops meet the pins with ideal nets. The header's tck mean
reads 3.8 ps (SS) and 2.2 ps (FF) above the sign-off's, which also counts
the TDO register on its early tap. ``rebuilt`` compares the Liberty files
by their figures, so a change in a header comment alone passes it. The
release is of run 18's layout and must be made again with ``make
release-views`` once the final layout is built.
