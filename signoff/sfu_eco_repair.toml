# ============================================================================
# sfu_eco_repair.toml : sign-off configuration of release 2.0.1 at 937.5 MHz,
#                       the reset repair on the chip that took release 1.1
# ============================================================================
include = ["signoff/sfu_eco_repair.limits.toml", "signoff/sfu_common.toml", "signoff/sfu_bumps.toml"]
design  = "speed_repair/design_eco.json"

# The layout of signoff/sfu_1ghz_repair.toml, release 2.0's RTL with the
# repair of its reset logic laid out at 1.0 GHz by release 2.0's flow,
# signed off here at 937.5 MHz under release 1.1's limits
[files]
synth = "build/sfu_1ghz_repair/synth/sfu_synth.v"
def   = "build/sfu_1ghz_repair/final/sfu_final.def"
gds   = "build/sfu_1ghz_repair/final/sfu_final.gds"

# The bench runs at 937.5 MHz
[power]
workload = "test=workload"

[[macro]]
name  = "fakeram_256x64"
model = ["build/sfu_1ghz_repair/src/tb/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Release 1.1's modes at 937.5 MHz, with the MBIST-active register free in each
[[mode]]
name = "func"
sdc  = ["constraints/eco_repair/sfu_func.sdc"]

[[mode]]
name    = "shift"
sdc     = ["constraints/eco_repair/sfu_shift.sdc"]
corners = ["SS", "FF"]

[[mode]]
name    = "capture"
sdc     = ["constraints/eco_repair/sfu_capture.sdc"]
corners = ["SS", "FF"]

[[mode]]
name    = "mbist"
sdc     = ["constraints/eco_repair/sfu_mbist.sdc"]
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
# Release 2.0.1's views at 937.5 MHz in views/release_2.0.1_937mhz/ must equal the views that make
# speed-repair-handoff has just built from its layout. make
# speed-repair-release-views copies them.
[[rebuilt]]
committed = "views/release_2.0.1_937mhz/sfu.lef"
built     = "build/sfu_eco_repair/handoff/sfu.lef"

[[rebuilt]]
committed = "views/release_2.0.1_937mhz/sfu_func_SS.lib"
built     = "build/sfu_eco_repair/handoff/sfu_func_SS.lib"

[[rebuilt]]
committed = "views/release_2.0.1_937mhz/sfu_func_TT.lib"
built     = "build/sfu_eco_repair/handoff/sfu_func_TT.lib"

[[rebuilt]]
committed = "views/release_2.0.1_937mhz/sfu_func_FF.lib"
built     = "build/sfu_eco_repair/handoff/sfu_func_FF.lib"

[[rebuilt]]
committed = "views/release_2.0.1_937mhz/sfu_shift_SS.lib"
built     = "build/sfu_eco_repair/handoff/sfu_shift_SS.lib"

[[rebuilt]]
committed = "views/release_2.0.1_937mhz/sfu_shift_TT.lib"
built     = "build/sfu_eco_repair/handoff/sfu_shift_TT.lib"

[[rebuilt]]
committed = "views/release_2.0.1_937mhz/sfu_shift_FF.lib"
built     = "build/sfu_eco_repair/handoff/sfu_shift_FF.lib"

[[rebuilt]]
committed = "views/release_2.0.1_937mhz/sfu_func.sdc"
built     = "build/sfu_eco_repair/handoff/sfu_func.sdc"

[[rebuilt]]
committed = "views/release_2.0.1_937mhz/sfu_shift.sdc"
built     = "build/sfu_eco_repair/handoff/sfu_shift.sdc"

[[rebuilt]]
committed = "views/release_2.0.1_937mhz/sfu_capture.sdc"
built     = "build/sfu_eco_repair/handoff/sfu_capture.sdc"

[[rebuilt]]
committed = "views/release_2.0.1_937mhz/sfu_mbist.sdc"
built     = "build/sfu_eco_repair/handoff/sfu_mbist.sdc"

[[rebuilt]]
committed = "views/release_2.0.1_937mhz/sfu_scan_chains.txt"
built     = "build/sfu_eco_repair/handoff/sfu_scan_chains.txt"

[[rebuilt]]
committed = "views/release_2.0.1_937mhz/sfu_tap.txt"
built     = "build/sfu_eco_repair/handoff/sfu_tap.txt"

[[rebuilt]]
committed = "views/release_2.0.1_937mhz/MANIFEST.txt"
built     = "build/sfu_eco_repair/handoff/MANIFEST.txt"
