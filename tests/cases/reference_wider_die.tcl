# ============================================================================
# reference_wider_die.tcl : bad floorplan, die four sites wider
# ============================================================================

set block [ord::get_db_block]
set die [$block getDieArea]
set wider [odb::Rect]
$wider init [$die xMin] [$die yMin] [expr {[$die xMax] + 216}] [$die yMax]
$block setDieArea $wider
