# ============================================================================
# sfu_1ghz_repair.toml : sign-off configuration of release 2.0.1 at 1.0 GHz,
#                        the reset repair on the 1.0 GHz chip
# ============================================================================
include = ["signoff/sfu_1ghz_repair.limits.toml", "signoff/sfu_common.toml", "signoff/sfu_bumps.toml"]
design  = "speed_repair/design.json"

# Release 2.0's RTL with the repair of its reset logic, synthesized at
# 1.0 GHz and laid out again by release 2.0's flow on release 1.0's
# floorplan. signoff/sfu_eco_repair.toml signs the same layout off at
# 937.5 MHz.
[files]
synth = "build/sfu_1ghz_repair/synth/sfu_synth.v"
def   = "build/sfu_1ghz_repair/final/sfu_final.def"
gds   = "build/sfu_1ghz_repair/final/sfu_final.gds"

# The bench runs at 0.995 ns, as release 2.0's, and a run's name follows
# its plusargs
[power]
workload = "test=workload,period_ns=0.995"

[[macro]]
name  = "fakeram_256x64"
model = ["build/sfu_1ghz_repair/src/tb/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Release 2.0's modes, with the MBIST-active register free in each
[[mode]]
name = "func"
sdc  = ["constraints/1ghz_repair/sfu_func.sdc"]

[[mode]]
name    = "shift"
sdc     = ["constraints/1ghz_repair/sfu_shift.sdc"]
corners = ["SS", "FF"]

[[mode]]
name    = "capture"
sdc     = ["constraints/1ghz_repair/sfu_capture.sdc"]
corners = ["SS", "FF"]

[[mode]]
name    = "mbist"
sdc     = ["constraints/1ghz_repair/sfu_mbist.sdc"]
corners = ["SS", "FF"]

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The chips that took releases 1.1 and 2.0 take release 2.0.1 unchanged:
# ports, pins, their order and the outline stay release 1.0's
[frozen]
start  = "build/sfu/final/sfu_final.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0.1 replaces releases 1.1 and 2.0 in release 1.0's outline, whose wiring reaches the block's pins where release 1.0 has them"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# Release 2.0.1's views at 1.0 GHz in views/release_2.0.1_1ghz/ must equal the views that make
# speed-repair-handoff has just built from its layout. make
# speed-repair-release-views copies them.
[[rebuilt]]
committed = "views/release_2.0.1_1ghz/sfu.lef"
built     = "build/sfu_1ghz_repair/handoff/sfu.lef"

[[rebuilt]]
committed = "views/release_2.0.1_1ghz/sfu_func_SS.lib"
built     = "build/sfu_1ghz_repair/handoff/sfu_func_SS.lib"

[[rebuilt]]
committed = "views/release_2.0.1_1ghz/sfu_func_TT.lib"
built     = "build/sfu_1ghz_repair/handoff/sfu_func_TT.lib"

[[rebuilt]]
committed = "views/release_2.0.1_1ghz/sfu_func_FF.lib"
built     = "build/sfu_1ghz_repair/handoff/sfu_func_FF.lib"

[[rebuilt]]
committed = "views/release_2.0.1_1ghz/sfu_shift_SS.lib"
built     = "build/sfu_1ghz_repair/handoff/sfu_shift_SS.lib"

[[rebuilt]]
committed = "views/release_2.0.1_1ghz/sfu_shift_TT.lib"
built     = "build/sfu_1ghz_repair/handoff/sfu_shift_TT.lib"

[[rebuilt]]
committed = "views/release_2.0.1_1ghz/sfu_shift_FF.lib"
built     = "build/sfu_1ghz_repair/handoff/sfu_shift_FF.lib"

[[rebuilt]]
committed = "views/release_2.0.1_1ghz/sfu_func.sdc"
built     = "build/sfu_1ghz_repair/handoff/sfu_func.sdc"

[[rebuilt]]
committed = "views/release_2.0.1_1ghz/sfu_shift.sdc"
built     = "build/sfu_1ghz_repair/handoff/sfu_shift.sdc"

[[rebuilt]]
committed = "views/release_2.0.1_1ghz/sfu_capture.sdc"
built     = "build/sfu_1ghz_repair/handoff/sfu_capture.sdc"

[[rebuilt]]
committed = "views/release_2.0.1_1ghz/sfu_mbist.sdc"
built     = "build/sfu_1ghz_repair/handoff/sfu_mbist.sdc"

[[rebuilt]]
committed = "views/release_2.0.1_1ghz/sfu_scan_chains.txt"
built     = "build/sfu_1ghz_repair/handoff/sfu_scan_chains.txt"

[[rebuilt]]
committed = "views/release_2.0.1_1ghz/sfu_tap.txt"
built     = "build/sfu_1ghz_repair/handoff/sfu_tap.txt"

[[rebuilt]]
committed = "views/release_2.0.1_1ghz/MANIFEST.txt"
built     = "build/sfu_1ghz_repair/handoff/MANIFEST.txt"
