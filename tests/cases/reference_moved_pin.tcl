# ============================================================================
# reference_moved_pin.tcl : bad floorplan, one pin a track off its place
# ============================================================================

# op_data[0] stays on the west edge, where the pin plan allows any place,
# so only the reference comparison can find it
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box [[lindex [[$block findBTerm {op_data[0]}] getBPins] 0] getBBox]
place_pin -pin_name {op_data[0]} -layer M4 \
    -location [list [expr {[$box xMin] / double($dbu)}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu - 0.048}]] \
    -force_to_die_boundary
