# ============================================================================
# floorplan_flipped_table.tcl : bad floorplan, table B of lane 2 mirrored
# ============================================================================

set block [ord::get_db_block]
set tables [find_tables $block fakeram_256x64]
set table [dict get $tables 2 b]
lassign [$table getLocation] x y
$table setPlacementStatus PLACED
$table setOrient MY
$table setLocation $x $y
$table setPlacementStatus FIRM
