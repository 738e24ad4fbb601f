# ============================================================================
# config.tcl : settings of the metal-only rehearsal on release 3.1
# ============================================================================

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# Release 3.1's final layout, which the rehearsal changes in metal alone
set metal_start       [expr {[info exists ::env(FLOW_METAL_START)] ? $::env(FLOW_METAL_START) : "build/sfu_spares"}]
set metal_start_db    $metal_start/pnr/11_eco.odb
set metal_start_def   $metal_start/final/sfu_final.def

# Objects that a trial on another layout takes in place of the spares
set metal_standins    [expr {[info exists ::env(FLOW_METAL_STANDINS)] ? $::env(FLOW_METAL_STANDINS) : ""}]

# ----------------------------------------------------------------------------
# Version field
# ----------------------------------------------------------------------------
# Version 5 to 6 moves IDCODE bits 28 and 29, the revision pairs of bits 0
# and 1 of the field
set metal_version_bits {0 1}
set metal_revision    {u_tap.u_revision.g_bit}

# ----------------------------------------------------------------------------
# Spare buffer
# ----------------------------------------------------------------------------
# The group in the channel west of lane 2's tables takes over a buffer of
# at most this many loads, whose paths keep this margin of setup slack at
# SS and of hold slack at FF
set metal_buffer_lane   2
set metal_buffer_loads  4
set metal_buffer_margin 40.0

# ----------------------------------------------------------------------------
# Register clone
# ----------------------------------------------------------------------------
# A spare flop in a south strip takes over part of a register's loads. The
# register lies within the reach of the spare flop, and setup slack at SS
# keeps the margin both into it and out of each load that moves.
set metal_clone_reach  15.0
set metal_clone_margin 40.0

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Only the changed nets are routed, every other net held as it was. The
# changed nets keep to the lower layers so that the upper ones stay as
# released.
set metal_route_layers M2-M5
