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
