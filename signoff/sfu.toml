# ============================================================================
# sfu.toml : sign-off configuration of the transcendental slot, release 1.0
# ============================================================================
include = ["signoff/sfu.limits.toml", "signoff/sfu_modes.toml", "signoff/sfu_common.toml", "signoff/sfu_bumps.toml"]
design  = "design.json"

[files]
synth = "build/sfu/synth/sfu_synth.v"
def   = "build/sfu/final/sfu_final.def"
gds   = "build/sfu/final/sfu_final.gds"

[power]
workload = "test=workload"

[[macro]]
name  = "fakeram_256x64"
model = ["tb/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Release 1.0's views, kept in views/release_1.0/, must equal the views that
# make handoff has just built from its layout. make release-views copies them.
[[rebuilt]]
committed = "views/release_1.0/sfu.lef"
built     = "build/sfu/handoff/sfu.lef"

[[rebuilt]]
committed = "views/release_1.0/sfu_func_SS.lib"
built     = "build/sfu/handoff/sfu_func_SS.lib"

[[rebuilt]]
committed = "views/release_1.0/sfu_func_TT.lib"
built     = "build/sfu/handoff/sfu_func_TT.lib"

[[rebuilt]]
committed = "views/release_1.0/sfu_func_FF.lib"
built     = "build/sfu/handoff/sfu_func_FF.lib"

[[rebuilt]]
committed = "views/release_1.0/sfu_shift_SS.lib"
built     = "build/sfu/handoff/sfu_shift_SS.lib"

[[rebuilt]]
committed = "views/release_1.0/sfu_shift_TT.lib"
built     = "build/sfu/handoff/sfu_shift_TT.lib"

[[rebuilt]]
committed = "views/release_1.0/sfu_shift_FF.lib"
built     = "build/sfu/handoff/sfu_shift_FF.lib"

[[rebuilt]]
committed = "views/release_1.0/sfu_func.sdc"
built     = "build/sfu/handoff/sfu_func.sdc"

[[rebuilt]]
committed = "views/release_1.0/sfu_shift.sdc"
built     = "build/sfu/handoff/sfu_shift.sdc"

[[rebuilt]]
committed = "views/release_1.0/sfu_capture.sdc"
built     = "build/sfu/handoff/sfu_capture.sdc"

[[rebuilt]]
committed = "views/release_1.0/sfu_mbist.sdc"
built     = "build/sfu/handoff/sfu_mbist.sdc"

[[rebuilt]]
committed = "views/release_1.0/sfu_scan_chains.txt"
built     = "build/sfu/handoff/sfu_scan_chains.txt"

[[rebuilt]]
committed = "views/release_1.0/sfu_tap.txt"
built     = "build/sfu/handoff/sfu_tap.txt"

[[rebuilt]]
committed = "views/release_1.0/MANIFEST.txt"
built     = "build/sfu/handoff/MANIFEST.txt"
