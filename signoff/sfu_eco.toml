# ============================================================================
# sfu_eco.toml : sign-off configuration of release 1.1, the test ECO
# ============================================================================
include = ["signoff/sfu_eco.limits.toml", "signoff/sfu_modes.toml", "signoff/sfu_common.toml", "signoff/sfu_bumps.toml"]
design  = "eco/design.json"

# The patched RTL resynthesized, and the ECO's layout on release 1.0's
[files]
synth = "build/sfu_eco/synth/sfu_synth.v"
def   = "build/sfu_eco/final/sfu_final.def"
gds   = "build/sfu_eco/final/sfu_final.gds"

[power]
workload = "test=workload"

[[macro]]
name  = "fakeram_256x64"
model = ["build/sfu_eco/src/tb/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------
# Release 1.0's routed layout is the start. Only cells are added and nets
# rewired or rerouted: no port, pin, outline, clock-tree cell or placed
# cell of release 1.0 may change.
[frozen]
start  = "build/sfu/final/sfu_final.def"
keep   = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
reason = "release 1.1 is an ECO on release 1.0's signed-off layout"

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "cells_added"
max    = 60

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Release 1.1's views in views/ must equal the views that make eco has just
# built from the ECO's layout. make eco-release-views copies them.
[[rebuilt]]
committed = "views/sfu.lef"
built     = "build/sfu_eco/handoff/sfu.lef"

[[rebuilt]]
committed = "views/sfu_func_SS.lib"
built     = "build/sfu_eco/handoff/sfu_func_SS.lib"

[[rebuilt]]
committed = "views/sfu_func_TT.lib"
built     = "build/sfu_eco/handoff/sfu_func_TT.lib"

[[rebuilt]]
committed = "views/sfu_func_FF.lib"
built     = "build/sfu_eco/handoff/sfu_func_FF.lib"

[[rebuilt]]
committed = "views/sfu_shift_SS.lib"
built     = "build/sfu_eco/handoff/sfu_shift_SS.lib"

[[rebuilt]]
committed = "views/sfu_shift_TT.lib"
built     = "build/sfu_eco/handoff/sfu_shift_TT.lib"

[[rebuilt]]
committed = "views/sfu_shift_FF.lib"
built     = "build/sfu_eco/handoff/sfu_shift_FF.lib"

[[rebuilt]]
committed = "views/sfu_func.sdc"
built     = "build/sfu_eco/handoff/sfu_func.sdc"

[[rebuilt]]
committed = "views/sfu_shift.sdc"
built     = "build/sfu_eco/handoff/sfu_shift.sdc"

[[rebuilt]]
committed = "views/sfu_capture.sdc"
built     = "build/sfu_eco/handoff/sfu_capture.sdc"

[[rebuilt]]
committed = "views/sfu_mbist.sdc"
built     = "build/sfu_eco/handoff/sfu_mbist.sdc"

[[rebuilt]]
committed = "views/sfu_scan_chains.txt"
built     = "build/sfu_eco/handoff/sfu_scan_chains.txt"

[[rebuilt]]
committed = "views/sfu_tap.txt"
built     = "build/sfu_eco/handoff/sfu_tap.txt"

[[rebuilt]]
committed = "views/MANIFEST.txt"
built     = "build/sfu_eco/handoff/MANIFEST.txt"
