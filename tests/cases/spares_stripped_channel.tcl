# ============================================================================
# spares_stripped_channel.tcl : bad layout, channel 2 without spare groups
# ============================================================================
# expect: rule_15um channel 2 has

# Every spare cell whose centre lies in lane 2's channel, above the lowest
# table edge, is removed with its connections
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tables [find_tables $block $macro_master]
lassign [dict get [lane_columns $block $tables] 2] left right channel_left channel_right
set table_bottom 1e30
dict for {lane pair} $tables {
    set table_bottom [expr {min($table_bottom, [[[dict get $pair b] getBBox] yMin] / double($dbu))}]
}
set removed 0
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]]} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    if {$x >= $channel_left && $x < $channel_right && $y >= $table_bottom} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
if {$removed == 0} {
    error "no spare cell in channel 2"
}
