# ============================================================================
# floorplan_swapped_columns.tcl : bad floorplan, two lane columns swapped
# ============================================================================

set block [ord::get_db_block]
set tables [find_tables $block fakeram_256x64]
set west [dict get $tables [lindex $column_lanes 1]]
set east [dict get $tables [lindex $column_lanes end]]
foreach table {a b} {
    set first [dict get $west $table]
    set second [dict get $east $table]
    lassign [$first getLocation] first_x first_y
    lassign [$second getLocation] second_x second_y
    foreach inst [list $first $second] {
        $inst setPlacementStatus PLACED
    }
    $first setLocation $second_x $second_y
    $second setLocation $first_x $first_y
    foreach inst [list $first $second] {
        $inst setPlacementStatus FIRM
    }
}
