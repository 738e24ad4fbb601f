.. ============================================================================
.. 09_signoff.rst : sign-off of the final layout
.. ============================================================================

=================================
Run 09: sign-off of the layout
=================================

1. Change
=========

The adder's output CON keeps only its M2 bar in the router's copy of the
cell LEF, like its inputs (run 08). Nothing else changed. The layout went
from the synthesized netlist of 30,054 cells to the GDS through the ECO
round, which found nothing to repair, in under three minutes.

2. Result
=========

The third complete sign-off passed every check, and was recorded:

.. code-block:: text

   PASS  slack        63 of 63 items passed, 199 s
   PASS  routing      6 of 6 items passed, 621 s
   PASS  drc          3 of 3 items passed, 833 s
   PASS  ir           2 of 2 items passed, 937 s
   PASS  clocks       23 of 23 items passed, 1115 s
   figures: ... cell_area_um2=4648.4 wire_length_um=1.5508e+05 power_mw=20.775 period_ns=1.0667
            setup_slack_ns=0.015492 hold_slack_ns=0.009826 ...
   SIGNOFF PASS sfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The tightest paths are the early-tapped outputs:

.. code-block:: text

   output_setup/func/SS 0.067509 ns (at least 0), scan_lockup_out_12/Q to scan_out[12]
   output_setup/shift/FF 0.015492 ns (at least 0), scan_lockup_out_12/Q to scan_out[12]
   hold/func/FF 0.009826 ns (at least 0), gen_lane[3].u_lane.u_table_a.fail_flag$_DFFE_PP_/QN to ...

The three sign-offs are compared below.

===========================  ============  ============  ============
Figure                       Run 07        Run 08        Run 09
===========================  ============  ============  ============
verdict                      FAIL          FAIL          PASS
DRC markers (V1.S.2)         1,171         859           0
setup slack, worst           18.4 ps       19.7 ps       15.5 ps
hold slack, worst            7.9 ps        9.6 ps        9.8 ps
cell area                    4,655.3 um2   4,652.4 um2   4,648.4 um2
wire length                  156,152 um    153,590 um    155,081 um
clock latency, SS            300 ps        285 ps        274 ps
port register skew           11.4 ps       17.7 ps       10.8 ps
workload power               20.75 mW      20.76 mW      20.77 mW
drop                         0.83%         0.86%         0.82%
===========================  ============  ============  ============

The own checks passed on this layout with the sign-off's parasitics:

=================  ==================================================
Check              Result
=================  ==================================================
scan shift         16 chains of 223 and 224 registers, spread 0.45%
TAP and MBIST      IDCODE 0x15F75001, BYPASS, fail bit 5 alone
four-state         control outputs and tdo known after reset
SLVT share         18.30%, limit 25%
clock, SS          insertion 306.8 ps, skew 17.9 ps
clock, FF          skew 16.1 ps
floorplan          8 and 11 checks, and the three bad cases fail
=================  ==================================================

``make signoff`` then rebuilt everything from the sources in a clean copy
of the project, from synthesis to the GDS through the ECO round, in
22 minutes with the sign-off. Netlist and final DEF came out byte for byte
the same, the sign-off passed again with its record check (29 passed),
and the floorplan and own checks passed.

3. What is weak or unchecked
============================

The deck ran on 41 of the die's 204 windows, so the other windows are
covered only by the count of the router's cuts near the adders' own,
which is 0 over the whole DEF. Other cells whose pins hold V1 cuts (the
scan flops, clock gates and XOR gates) showed no marker in any sample.

The scan_out paths keep 15.5 ps at FF, and clk insertion keeps 43 ps at SS.
Each is bought from the other through the clk chain.

The own check's bad case ``bad_clock_late_branch.tcl`` no longer fails on
this layout. Its weak leaf buffer drives a small cluster, and skew reaches
only 53.9 ps against 80 ps, with insertion at 342.8 ps.

The tables count only their Liberty power here, so power and drop are
estimates, as the sign-off notes. Run 10 adds 1.5 mW to each table.
