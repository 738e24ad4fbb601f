# ============================================================================
# compact_wider_core.tcl : bad floorplan, core one macro step wider
# ============================================================================
# expect: fixed_core

# The die grows with the core, so the core margin and the outline ratio
# stay met
set block [ord::get_db_block]
set step [expr {round($macro_x_step * [$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set wider_die [odb::Rect]
$wider_die init [$die xMin] [$die yMin] [expr {[$die xMax] + $step}] [$die yMax]
$block setDieArea $wider_die
set wider_core [odb::Rect]
$wider_core init [$core xMin] [$core yMin] [expr {[$core xMax] + $step}] [$core yMax]
$block setCoreArea $wider_core
