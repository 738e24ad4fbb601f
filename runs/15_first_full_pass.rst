.. ============================================================================
.. 15_first_full_pass.rst : first full pass of the six-lane design
.. ============================================================================

==========================================
Run 15: first full pass of six lanes
==========================================

1. Run
======

The six-lane RTL (frozen at commit 8f25d43) went from synthesis to the GDS
through the ECO round on the layout flow of commit c472393, in about three
minutes at eight threads. The complete sign-off then ran at commit
fb930c1, whose changes since c472393 touch the bench, the model's test
images, documents and check cases, not the layout. It was recorded.

Two layouts came before it on the same day. The first failed at the
table edges (run 13). The second routed clean, and the sign-off's layout,
logic and timing groups passed on it, but its ECO round had no step for
port buffers, and repair behind the tree had taken out the one on
trst_n:

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 684 s
           fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n

The ECO round now puts back a buffer at any data port that meets logic
other than one buffer (one on this layout, ``port_buffer_trst_n``).

2. Result
=========

.. code-block:: text

   PASS  slack        63 of 63 items passed, 464 s
   PASS  bench        16 of 16 items passed, 1876 s
   PASS  gatesim      24 of 24 items passed, 1976 s
   PASS  drc          3 of 3 items passed, 2022 s
   PASS  mutants      2 of 2 items passed, 2172 s
   PASS  clocks       23 of 23 items passed, 2177 s
   figures: bench_instruction_cycles=10.667 bench_result_latency=10 bench_instruction_cycles_one_port=16
            synth_cells=44829 die_area_um2=27739 core_area_um2=27010 cell_area_um2=7173.6 power_mw=48.403
            period_ns=1.0667 setup_slack_ns=0.025096 hold_slack_ns=0.007847
   SIGNOFF PASS sfu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The tightest paths are listed below.

.. code-block:: text

   setup/func/SS  0.031421 ns, gen_lane[4].u_lane.multiplier4[0] to gen_lane[4].u_lane.square5[18]
   hold/func/SS   0.025248 ns, gen_lane[0].u_lane.carry6[0] to gen_lane[0].u_lane.carry6[3]/SI
   drop/VDD       0.93043 % (at most 2.4), 6.51 mV at gen_lane[3].u_lane.u_table_a (193.256, 114.672)
   drop/VSS       0.63671 % (at most 2.4), 4.46 mV at clkbuf_0_clock_tap_net_table3b

Coverage is 482 of 482 lines and 368 of 368 branches. The mutant check
caught 30 of 30 over all modules and 19 of 20 in control logic; the one
survivor is table B's read enable (run 16). The DRC deck ran on 59 of the
die's 294 windows.

3. Own checks
=============

The own checks passed on the final netlist and DEF of this layout, with
the sign-off's parasitics.

=================  ==================================================
Check              Result
=================  ==================================================
scan shift         16 chains of 347 and 348 (0.29%), 5,557 scan
                   flops shifted and matched
MBIST and TAP      IDCODE 15f75001, BYPASS, a clean run, four fault
                   runs reading exactly the flags of their tables, and
                   a coupling fault found in every table
reset X state      op_ready, rd_grant, wb_valid and tdo known over
                   1,447 clk samples, with 22 and 10 beats on ports 0
                   and 1
SLVT share         11.03% of 49,716 cells
clock, SS          insertion 327.2 ps, skew 38.3 ps, port registers
                   17.6 ps, least table margin +0.9 ps
clock, FF          insertion 209.3 ps, skew 36.3 ps
=================  ==================================================

Each check failed or stopped as it should on its bad inputs, among them
a chain file with uneven chains, a lost fail flag, an unknown write-back
valid, a late clock branch and a table clocked from its gate's input.
The floorplan check passed at the floorplan (8 items) and placed (11
items), and its four bad cases failed it.

4. Open
=======

Insertion ends 7 ps above the plan's 320 ps target, within the 350 ps
limit. Only one draw of DRC windows was made. The hand-off views were
built and read back (13 views) but not compared with a top level.
