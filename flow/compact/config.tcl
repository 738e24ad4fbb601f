# ============================================================================
# config.tcl : settings of the compact derivative over release 1.0's
# ============================================================================

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# Fixed core of 416 macro steps by 221 row pairs (179.712 x 119.340 um), so
# that the die stays under the area goal whatever the netlist. The
# starting utilization is reported, not targeted.
set core_steps      416
set core_row_pairs  221

# The west band's 90 south pins at three M5 tracks take 13 um, and the pin
# placer keeps 2 um clear at the corner
set min_west_band   14.0

# Release 1.0's pins, whose edges and order along each edge are kept
set released_floorplan [expr {[info exists ::env(FLOW_RELEASED_FLOORPLAN)] ? \
    $::env(FLOW_RELEASED_FLOORPLAN) : "build/sfu/pnr/1_floorplan.def"}]

# The chip's 50 um array over the core: four columns and two rows, centred
# on it, so four bumps of each net
set bump_columns    4
set bump_rows       2

# ----------------------------------------------------------------------------
# Placement and repair
# ----------------------------------------------------------------------------
# Release 1.1's cells and the tables read about 73% of this core before
# any repair, so the repair steps' limit, which counts the tables, stands
# above it
set max_util_pct    82
set place_density   0.70
