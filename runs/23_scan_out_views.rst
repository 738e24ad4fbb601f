.. ============================================================================
.. 23_scan_out_views.rst : scan_out setup in the layout and in sign-off
.. ============================================================================

===========================================
Run 23: scan_out in the layout's own view
===========================================

1. Difference
=============

On the layout of run 18, the layout's last report read scan_out setup at
FF as +2.6 ps, its worst endpoint, while the sign-off read +34.3 ps for
the same path and named TDO at FF (+25.3 ps) as its tightest output. The
path is the same in both: the scan-out lockup latch opens on the falling
edge of clk through the early tap, and its data must reach the pin half a
period before the rising edge, counted from the clock arrival at a
reference register near the mean of the tree.

2. Mode, clock and budget
=========================

The layout is timed with every mode at once: clk at 1,066.67 ps and
scan_out held to half the period from the falling-edge launch. The
specification's limits give the scan pins half the period of clk in each
of the four modes, 533.3 ps in func, capture and MBIST and 5,000 ps in
shift. The launch is half a period ahead of the capture edge in every
mode, so the slack does not depend on the period, and the sign-off read
+34.3 ps at FF in func, capture, MBIST and shift alike. The layout's view
is therefore the budget that holds in shift, where the chains are read.
It is not a stricter mode, and the difference lies elsewhere.

3. Cause
========

Two causes were found by timing the same routed database in the router's
session and in OpenSTA, with the same libraries and the sign-off's
extracted parasitics.

==============================================  ========  ========
Change                                          SS (ps)   FF (ps)
==============================================  ========  ========
layout's report, run 18                         +26.5     +2.6
reference register chosen on extracted wires    +31.5     +7.2
sign-off's parasitics in the router's timer     +32.4     +7.8
OpenSTA with the same inputs                    -         +34.0
sign-off (shift at SS, every mode at FF)        +74.3     +34.3
==============================================  ========  ========

First, the constraints were read when each stage loaded its database,
before any wire was known, and the port budgets' reference register was
chosen then: ``gen_lane[4].u_lane.carry6[11]``, whose clock reaches it
5 ps ahead of the mean at FF once the wires are in. The layout's last
reports now read the constraints again after extraction, which picks a
register at the mean (commit 6d14985).

Second, the two timers derate the reference register's clock arrival in
opposite directions. The budget counts from that arrival, so it acts as
the capture clock of an output check. The router takes its early arrival
(the trunk driver's 28.99 ps times 0.95), and OpenSTA, on which the
sign-off runs, takes its late arrival (30.06 ps times 1.05). Over a tree
of about 180 ps at FF this is 10% of the latency, 18 ps, and a further
3 to 4 ps come from the two delay calculators. The specification counts
the budget from the mean arrival, between the two.

4. Decision
===========

The layout's view is the sign-off's budget in shift, read with the more
pessimistic derate, and it is met. More lead for the scan-out latches was
tried at once: a repeater halfway along the 180 um wire from the pin to
the latches gave a lead of 98.0 ps at FF against 98.6 ps without it,
because the stage costs what the shorter wire saves, and it was dropped.
The latches keep their early tap as in run 18. From this run on, each
record gives the layout's last setup and hold at SS and FF beside the
sign-off's, and the layout's summary lists both corners.
