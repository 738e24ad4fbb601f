# ============================================================================
# floorplan_misplaced_pin.tcl : bad floorplan, a result pin on the north edge
# ============================================================================

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
place_pin -pin_name {wb_data[5]} -layer M5 \
    -location [list [expr {[$die xMax] / 2.0 / $dbu}] [expr {[$die yMax] / double($dbu)}]] \
    -force_to_die_boundary
