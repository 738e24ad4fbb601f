# ============================================================================
# bad_clock_trunk_layer.tcl : a length of the trunk routed on M5
# ============================================================================
# expect: trunk

# A 20 um wire on M5 is added to the trunk net, running east from the trunk
# driver along the trunk, as the router could leave it without the layers
# held.
set block [ord::get_db_block]
set net [$block findNet clock_trunk_net]
set driver [$block findInst clock_trunk_driver]
if {$net eq "NULL" || $driver eq "NULL" || [$net getWire] eq "NULL"} {
    error "no routed clock_trunk_net or no clock_trunk_driver"
}
set dbu [$block getDbUnitsPerMicron]
set box [$driver getBBox]
set x [$box xMax]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath [[ord::get_db_tech] findLayer M5] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20 * $dbu}] $y
$encoder end
puts "case: 20 um of M5 on clock_trunk_net east of clock_trunk_driver"
