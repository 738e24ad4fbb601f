# ============================================================================
# compact_narrow_west_band.tcl : bad floorplan, columns of 64 macro steps
# ============================================================================
# expect: table_rows a west band of

# The east column stays, and each column west of it moves one macro step
# further for every column between them
set block [ord::get_db_block]
set tables [find_tables $block $macro_master]
set step [expr {round($macro_x_step * [$block getDbUnitsPerMicron])}]
set count [llength $column_lanes]
foreach lane $column_lanes index [lsearch -all $column_lanes *] {
    set shift [expr {($count - 1 - $index) * $step}]
    foreach table {a b} {
        set macro [dict get $tables $lane $table]
        lassign [$macro getLocation] x y
        $macro setPlacementStatus PLACED
        $macro setLocation [expr {$x - $shift}] $y
        $macro setPlacementStatus FIRM
    }
}
