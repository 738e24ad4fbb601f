# ============================================================================
# sfu_common.toml : timing, crossings and power of every release
# ============================================================================
# Release 1.1 is an ECO on release 1.0's layout, and release 2.0 is the same
# logic laid out again on release 1.0's floorplan and grid, so all three
# share the exceptions, crossings, scan insertion and power settings below.
# The modes of releases 1.0 and 1.1 are in sfu_modes.toml.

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
# Feed points on the M9 straps under each bump of a 50 um checkerboard, as
# written by signoff/bump_sources.py from the final DEF. Each release names
# its workload run, whose name follows its plusargs.
[power]
# The specification takes each table at 1.5 mW. The workload reads each
# table in only part of its cycles and gates the other, so its Liberty
# power averages about 1.1 mW. The full 1.5 mW is added on top of it,
# which overstates the tables and keeps the drop figure pessimistic.
macro_mw.fakeram_256x64 = 1.5
sources.VDD = [["M9", 19.08, 26.08], ["M9", 19.08, 126.08], ["M9", 24.08, 26.08], ["M9", 24.08, 126.08], ["M9", 29.08, 26.08], ["M9", 29.08, 126.08], ["M9", 34.08, 26.08], ["M9", 34.08, 126.08], ["M9", 69.08, 76.08], ["M9", 74.08, 76.08], ["M9", 79.08, 76.08], ["M9", 84.08, 76.08], ["M9", 119.08, 26.08], ["M9", 119.08, 126.08], ["M9", 124.08, 26.08], ["M9", 124.08, 126.08], ["M9", 129.08, 26.08], ["M9", 129.08, 126.08], ["M9", 134.08, 26.08], ["M9", 134.08, 126.08], ["M9", 169.08, 76.08], ["M9", 174.08, 76.08], ["M9", 179.08, 76.08], ["M9", 184.08, 76.08]]
sources.VSS = [["M9", 21.58, 76.08], ["M9", 26.58, 76.08], ["M9", 31.58, 76.08], ["M9", 71.58, 26.08], ["M9", 71.58, 126.08], ["M9", 76.58, 26.08], ["M9", 76.58, 126.08], ["M9", 81.58, 26.08], ["M9", 81.58, 126.08], ["M9", 121.58, 76.08], ["M9", 126.58, 76.08], ["M9", 131.58, 76.08], ["M9", 171.58, 26.08], ["M9", 171.58, 126.08], ["M9", 176.58, 26.08], ["M9", 176.58, 126.08], ["M9", 181.58, 26.08], ["M9", 181.58, 126.08]]
