# ============================================================================
# sfu_compact.toml : sign-off configuration of release 3.0, the compact die
# ============================================================================
include = ["signoff/sfu_compact.limits.toml", "signoff/sfu_modes.toml", "signoff/sfu_common.toml",
           "signoff/sfu_compact_bumps.toml"]
design  = "compact/design.json"

# Release 1.1's RTL with release 3.0's patch, synthesized at 937.5 MHz and
# laid out again in the compact outline
[files]
synth = "build/sfu_compact/synth/sfu_synth.v"
def   = "build/sfu_compact/final/sfu_final.def"
gds   = "build/sfu_compact/final/sfu_final.gds"

[power]
workload = "test=workload"

[[macro]]
name  = "fakeram_256x64"
model = ["build/sfu_compact/src/tb/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The outline and pin coordinates are new, but every port keeps release
# 1.0's edge and its order along that edge, so that the engine's wiring
# keeps its topology
[frozen]
start  = "build/sfu/final/sfu_final.def"
keep   = ["ports", "pin_order"]
reason = "release 3.0 is laid out again in a smaller outline, with every port on release 1.0's edge and in release 1.0's order along it"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Release 3.0's views in views/release_3.0/ must equal the views that make
# compact-handoff has just built from the compact layout. make
# compact-release-views copies them.
[[rebuilt]]
committed = "views/release_3.0/sfu.lef"
built     = "build/sfu_compact/handoff/sfu.lef"

[[rebuilt]]
committed = "views/release_3.0/sfu_func_SS.lib"
built     = "build/sfu_compact/handoff/sfu_func_SS.lib"

[[rebuilt]]
committed = "views/release_3.0/sfu_func_TT.lib"
built     = "build/sfu_compact/handoff/sfu_func_TT.lib"

[[rebuilt]]
committed = "views/release_3.0/sfu_func_FF.lib"
built     = "build/sfu_compact/handoff/sfu_func_FF.lib"

[[rebuilt]]
committed = "views/release_3.0/sfu_shift_SS.lib"
built     = "build/sfu_compact/handoff/sfu_shift_SS.lib"

[[rebuilt]]
committed = "views/release_3.0/sfu_shift_TT.lib"
built     = "build/sfu_compact/handoff/sfu_shift_TT.lib"

[[rebuilt]]
committed = "views/release_3.0/sfu_shift_FF.lib"
built     = "build/sfu_compact/handoff/sfu_shift_FF.lib"

[[rebuilt]]
committed = "views/release_3.0/sfu_func.sdc"
built     = "build/sfu_compact/handoff/sfu_func.sdc"

[[rebuilt]]
committed = "views/release_3.0/sfu_shift.sdc"
built     = "build/sfu_compact/handoff/sfu_shift.sdc"

[[rebuilt]]
committed = "views/release_3.0/sfu_capture.sdc"
built     = "build/sfu_compact/handoff/sfu_capture.sdc"

[[rebuilt]]
committed = "views/release_3.0/sfu_mbist.sdc"
built     = "build/sfu_compact/handoff/sfu_mbist.sdc"

[[rebuilt]]
committed = "views/release_3.0/sfu_scan_chains.txt"
built     = "build/sfu_compact/handoff/sfu_scan_chains.txt"

[[rebuilt]]
committed = "views/release_3.0/sfu_tap.txt"
built     = "build/sfu_compact/handoff/sfu_tap.txt"

[[rebuilt]]
committed = "views/release_3.0/MANIFEST.txt"
built     = "build/sfu_compact/handoff/MANIFEST.txt"
