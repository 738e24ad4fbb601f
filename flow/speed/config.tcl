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
