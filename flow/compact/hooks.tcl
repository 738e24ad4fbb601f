# ============================================================================
# hooks.tcl : compact derivative's settings at each stage
# ============================================================================

# The layout tool's own settings, then the derivative's over release 1.0's
source tools/pnr_hooks.tcl
source [file join flow compact config.tcl]

# Release 1.0's grid puts the first bump half a pitch in from the core's
# lower left corner. The compact block sits on the chip's array with its
# bump rows centred on the core instead, so that the table A row is not
# left above the upper row, and the straps under each bump follow it.
if {[info commands bump_array] ne "" && [info commands released_bump_array] eq ""} {
    rename bump_array released_bump_array
    proc bump_array {block pitch} {
        global bump_columns bump_rows
        set dbu [$block getDbUnitsPerMicron]
        set core [$block getCoreArea]
        set result {}
        foreach {low high} [list [$core xMin] [$core xMax] [$core yMin] [$core yMax]] count [list $bump_columns $bump_rows] {
            set low [expr {$low / double($dbu)}]
            set high [expr {$high / double($dbu)}]
            set first [expr {$low + ($high - $low - ($count - 1) * $pitch) / 2.0}]
            set centres {}
            for {set index 0} {$index < $count} {incr index} {
                lappend centres [expr {$first + $index * $pitch}]
            }
            lappend result $centres
        }
        return $result
    }
}
