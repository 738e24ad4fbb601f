# ============================================================================
# sfu_metal.toml : sign-off configuration of release 3.1's metal-only rehearsal
# ============================================================================
include = ["signoff/sfu_metal.limits.toml", "signoff/sfu_modes.toml", "signoff/sfu_common.toml",
           "signoff/sfu_compact_bumps.toml"]
design  = "metal/design.json"

# Release 3.1's RTL with the IDCODE version 6, synthesized at 937.5 MHz,
# against release 3.1's layout changed in metal and vias alone
[files]
synth = "build/sfu_metal/synth/sfu_synth.v"
def   = "build/sfu_metal/final/sfu_final.def"
gds   = "build/sfu_metal/final/sfu_final.gds"

[power]
workload = "test=workload"

[[macro]]
name  = "fakeram_256x64"
model = ["build/sfu_metal/src/tb/fakeram_256x64.v"]

# ----------------------------------------------------------------------------
# Floorplan and layers
# ----------------------------------------------------------------------------
# The rehearsal keeps every cell of release 3.1 in its place, its ports,
# pins and outline. The version bits change on M1 and M2 with their V1
# cuts, and the spare buffer and the register clone are routed on M2 to
# M5 only, so every layer from V5 up stays as released.
[frozen]
start  = "build/sfu_spares/final/sfu_final.def"
keep   = ["base_layers", "ports", "pins", "outline"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
reason = "a metal-only change of release 3.1 keeps its masks of the cells and of every layer above the ones the change is routed on, V5 to the pad layer, so that only the masks M1 to M5 and V1 to V4 are made again"
