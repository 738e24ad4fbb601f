# ============================================================================
# sfu_1ghz.toml : sign-off configuration of release 2.0, the 1.0 GHz grade
# ============================================================================
include = ["signoff/sfu_1ghz.limits.toml", "signoff/sfu_common.toml", "signoff/sfu_bumps.toml"]
design  = "speed/design.json"

# Release 1.1's RTL with release 2.0's patch, synthesized and laid out
# again at 1.0 GHz on release 1.0's floorplan
[files]
synth = "build/sfu_1ghz/synth/sfu_synth.v"
def   = "build/sfu_1ghz/final/sfu_final.def"
gds   = "build/sfu_1ghz/final/sfu_final.gds"

# The bench runs at 0.995 ns (run 37), and a run's name follows its plusargs
[power]
workload = "test=workload,period_ns=0.995"

[[macro]]
name  = "fakeram_256x64"
model = ["build/sfu_1ghz/src/tb/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/1ghz/sfu_func.sdc"]

[[mode]]
name    = "shift"
sdc     = ["constraints/1ghz/sfu_shift.sdc"]
corners = ["SS", "FF"]

[[mode]]
name    = "capture"
sdc     = ["constraints/1ghz/sfu_capture.sdc"]
corners = ["SS", "FF"]

[[mode]]
name    = "mbist"
sdc     = ["constraints/1ghz/sfu_mbist.sdc"]
corners = ["SS", "FF"]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Placed anew, but the engine's floorplan takes the block unchanged: ports,
# pins, their order and the outline stay release 1.0's
[frozen]
start  = "build/sfu/final/sfu_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 is laid out again in release 1.0's outline with its pins, so that the engine's floorplan takes it unchanged"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Release 2.0's views in views/release_2.0/ must equal the views that make
# speed-handoff has just built from the 1.0 GHz layout. make
# speed-release-views copies them.
[[rebuilt]]
committed = "views/release_2.0/sfu.lef"
built     = "build/sfu_1ghz/handoff/sfu.lef"

[[rebuilt]]
committed = "views/release_2.0/sfu_func_SS.lib"
built     = "build/sfu_1ghz/handoff/sfu_func_SS.lib"

[[rebuilt]]
committed = "views/release_2.0/sfu_func_TT.lib"
built     = "build/sfu_1ghz/handoff/sfu_func_TT.lib"

[[rebuilt]]
committed = "views/release_2.0/sfu_func_FF.lib"
built     = "build/sfu_1ghz/handoff/sfu_func_FF.lib"

[[rebuilt]]
committed = "views/release_2.0/sfu_shift_SS.lib"
built     = "build/sfu_1ghz/handoff/sfu_shift_SS.lib"

[[rebuilt]]
committed = "views/release_2.0/sfu_shift_TT.lib"
built     = "build/sfu_1ghz/handoff/sfu_shift_TT.lib"

[[rebuilt]]
committed = "views/release_2.0/sfu_shift_FF.lib"
built     = "build/sfu_1ghz/handoff/sfu_shift_FF.lib"

[[rebuilt]]
committed = "views/release_2.0/sfu_func.sdc"
built     = "build/sfu_1ghz/handoff/sfu_func.sdc"

[[rebuilt]]
committed = "views/release_2.0/sfu_shift.sdc"
built     = "build/sfu_1ghz/handoff/sfu_shift.sdc"

[[rebuilt]]
committed = "views/release_2.0/sfu_capture.sdc"
built     = "build/sfu_1ghz/handoff/sfu_capture.sdc"

[[rebuilt]]
committed = "views/release_2.0/sfu_mbist.sdc"
built     = "build/sfu_1ghz/handoff/sfu_mbist.sdc"

[[rebuilt]]
committed = "views/release_2.0/sfu_scan_chains.txt"
built     = "build/sfu_1ghz/handoff/sfu_scan_chains.txt"

[[rebuilt]]
committed = "views/release_2.0/sfu_tap.txt"
built     = "build/sfu_1ghz/handoff/sfu_tap.txt"

[[rebuilt]]
committed = "views/release_2.0/MANIFEST.txt"
built     = "build/sfu_1ghz/handoff/MANIFEST.txt"
