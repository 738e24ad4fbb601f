# ============================================================================
# sfu_repair.toml : sign-off configuration of release 3.1.1, the reset repair
# ============================================================================
include = ["signoff/sfu_repair.limits.toml", "signoff/sfu_repair_modes.toml", "signoff/sfu_common.toml",
           "signoff/sfu_compact_bumps.toml"]
design  = "repair/design.json"

# Release 3.1's RTL with the repair of its reset logic, synthesized at
# 937.5 MHz and laid out again by release 3.1's flow in its outline
[files]
synth = "build/sfu_repair/synth/sfu_synth.v"
def   = "build/sfu_repair/final/sfu_final.def"
gds   = "build/sfu_repair/final/sfu_final.gds"

[power]
workload = "test=workload"

[[macro]]
name  = "fakeram_256x64"
model = ["build/sfu_repair/src/tb/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Release 3.1.1 replaces release 3.1 in the cost-down chip, so its outline,
# pin shapes and pin order are release 3.1's
[frozen]
start  = "build/sfu_spares/final/sfu_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.1.1 replaces release 3.1 on the cost-down chip, whose wiring reaches the block's pins where release 3.1 has them"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Release 3.1.1's views in views/release_3.1.1/ must equal the views that
# make repair-handoff has just built from its layout. make
# repair-release-views copies them.
[[rebuilt]]
committed = "views/release_3.1.1/sfu.lef"
built     = "build/sfu_repair/handoff/sfu.lef"

[[rebuilt]]
committed = "views/release_3.1.1/sfu_func_SS.lib"
built     = "build/sfu_repair/handoff/sfu_func_SS.lib"

[[rebuilt]]
committed = "views/release_3.1.1/sfu_func_TT.lib"
built     = "build/sfu_repair/handoff/sfu_func_TT.lib"

[[rebuilt]]
committed = "views/release_3.1.1/sfu_func_FF.lib"
built     = "build/sfu_repair/handoff/sfu_func_FF.lib"

[[rebuilt]]
committed = "views/release_3.1.1/sfu_shift_SS.lib"
built     = "build/sfu_repair/handoff/sfu_shift_SS.lib"

[[rebuilt]]
committed = "views/release_3.1.1/sfu_shift_TT.lib"
built     = "build/sfu_repair/handoff/sfu_shift_TT.lib"

[[rebuilt]]
committed = "views/release_3.1.1/sfu_shift_FF.lib"
built     = "build/sfu_repair/handoff/sfu_shift_FF.lib"

[[rebuilt]]
committed = "views/release_3.1.1/sfu_func.sdc"
built     = "build/sfu_repair/handoff/sfu_func.sdc"

[[rebuilt]]
committed = "views/release_3.1.1/sfu_shift.sdc"
built     = "build/sfu_repair/handoff/sfu_shift.sdc"

[[rebuilt]]
committed = "views/release_3.1.1/sfu_capture.sdc"
built     = "build/sfu_repair/handoff/sfu_capture.sdc"

[[rebuilt]]
committed = "views/release_3.1.1/sfu_mbist.sdc"
built     = "build/sfu_repair/handoff/sfu_mbist.sdc"

[[rebuilt]]
committed = "views/release_3.1.1/sfu_scan_chains.txt"
built     = "build/sfu_repair/handoff/sfu_scan_chains.txt"

[[rebuilt]]
committed = "views/release_3.1.1/sfu_tap.txt"
built     = "build/sfu_repair/handoff/sfu_tap.txt"

[[rebuilt]]
committed = "views/release_3.1.1/MANIFEST.txt"
built     = "build/sfu_repair/handoff/MANIFEST.txt"
