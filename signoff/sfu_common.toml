# ============================================================================
# sfu_common.toml : timing, crossings and power of every release
# ============================================================================
# Release 1.1 is an ECO on release 1.0's layout, release 2.0 the same logic
# laid out again on release 1.0's floorplan and grid, and release 3.0 that
# logic in a smaller outline, so all four share the exceptions, crossings,
# scan insertion and power settings below. The modes at 937.5 MHz are in
# sfu_modes.toml, and each bump array's feed points in a file of its own.

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
[[timing.offset]]
name   = ["u_tap.tdo_reg*", "scan_lockup_out_*"]
reason = "they launch on the falling edge into a half-period output budget (tdo, scan_out), so they are clocked from an early tap about 200 ps ahead of the mean arrival"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
# The reset synchronizers are off the scan chains and have no bypass, so the
# test modes keep the functional structure. They get entries of their own.
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_shader_reset.*"]
modes  = ["func"]
reason = "shader reset, asserted at once and released through two flops of clk"

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
to     = ["u_shader_reset.*"]
modes  = ["shift", "capture", "mbist"]
reason = "shader reset in the test modes, where its synchronizer is unchanged"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_tap_reset.*"]
modes  = ["func"]
reason = "TAP reset seen by the MBIST controller, released through two flops of clk"

[[crossing]]
scheme = "reset"
from   = ["trst_n"]
to     = ["u_tap_reset.*"]
modes  = ["shift", "capture", "mbist"]
reason = "TAP reset in the test modes, where its synchronizer is unchanged"

[[crossing]]
scheme = "other"
from   = ["trst_n"]
to     = ["u_tap.*"]
reason = "the IEEE 1149.1 TAP reset clears the TAP registers at once, and TMS is held high while it releases, so the controller stays in Test-Logic-Reset whichever edge of tck comes first"

[[crossing]]
scheme = "synchroniser"
from   = ["u_tap.request_toggle*"]
to     = ["u_mbist.u_request_sync.stage1*"]
reason = "MBIST run request, a toggle that changes once per handshake"

[[crossing]]
scheme = "synchroniser"
from   = ["u_mbist.ack_toggle*", "u_mbist.busy_reg*"]
to     = ["u_tap.u_ack_sync.stage1*", "u_tap.u_busy_sync.stage1*"]
reason = "MBIST answer toggle and busy level, each into its own two-flop synchronizer of tck"

[[crossing]]
scheme = "static"
from   = ["u_mbist.done*", "u_mbist.aborted*", "gen_lane*.fail_flag*"]
to     = ["u_tap.dr_shift*"]
reason = "done, aborted and the fail flags do not change while pending and busy are clear, the only time the TAP reads them (Transcendental slot: interface, section 9.4)"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "the scan chains are swapped in and stitched during placement, and the RTL has the ports with scan_out tied low"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches hold the chain data for half a cycle at clock branch edges and before each scan_out"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Each release names its workload run, whose name follows its plusargs, and
# includes the feed points of its own bump array.
[power]
# The specification takes each table at 1.5 mW. The workload reads each
# table in only part of its cycles and gates the other, so its Liberty
# power averages about 1.1 mW. The full 1.5 mW is added on top of it,
# which overstates the tables and keeps the drop figure pessimistic.
macro_mw.fakeram_256x64 = 1.5
