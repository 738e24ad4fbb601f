# ============================================================================
# config.tcl : settings of the 1.0 GHz speed grade over release 1.0's
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Die, rows, tracks, pins, macros, table clock gates, taps and keep-outs are
# release 1.0's, read from its floorplan
set released_floorplan [expr {[info exists ::env(FLOW_RELEASED_FLOORPLAN)] ? \
    $::env(FLOW_RELEASED_FLOORPLAN) : "build/sfu/pnr/1_floorplan.def"}]

# ----------------------------------------------------------------------------
# Threshold voltage after global routing
# ----------------------------------------------------------------------------
# Repair on the global routes sizes every cell together and takes SLVT
# wherever it gains, which left 22.5% of the cells SLVT on the first
# layout. SLVT cells with slack to spare then go back to LVT, most slack
# first, until the share is down to the aim, and a swap that leaves less than
# the margin on the cell's paths or its drivers' is taken back. The aim
# leaves room under the 20% layout target for the clock tree's cells and the
# last repair.
set slvt_aim        18.0
set slvt_margin     15
