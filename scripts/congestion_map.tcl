# ============================================================================
# congestion_map.tcl : routing congestion and cell density by floorplan region
# ============================================================================

# Reads a placed or routed DEF, routes it globally with the flow's layers
# and adjustments, and reports each region's gcell usage and standard-cell
# density. The regions follow the tables: the west band, each lane's
# channel beside its tables, and the south strip under each column. Run in
# openroad -gui with an offscreen display, since the usage map comes from
# the viewer's heat map.

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow config.tcl]
source [file join $script_dir design_query.tcl]

proc give_up {message} {
    puts "congestion map: cannot run: $message"
    exit 2
}

foreach name {MAP_DEF MAP_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
}
if {![file readable $::env(MAP_DEF)]} {
    give_up "cannot read $::env(MAP_DEF)"
}
set out $::env(MAP_OUT)
file mkdir [file dirname $out]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
if {[catch {read_def $::env(MAP_DEF)} message]} {
    give_up $message
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Global routes and the usage map
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $grt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {[catch {global_route -allow_congestion} message]} {
    give_up "global routing: $message"
}
gui::set_heatmap Routing rebuild
if {[catch {gui::dump_heatmap Routing $out.csv} message]} {
    give_up "usage map: $message"
}
if {[info exists ::env(MAP_PNG)] && $::env(MAP_PNG) ne ""} {
    set options {}
    foreach control {Nets/Signal Nets/Clock Nets/Power Nets/Ground Instances/Physical/*} {
        lappend options -display_option [list $control false]
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
        lappend options -display_option [list Layers/$layer false]
    }
    lappend options -display_option [list "Heat Maps/Routing Congestion" true]
    if {[catch {save_image -resolution 0.25 {*}$options $::env(MAP_PNG)} message]} {
        give_up "picture: $message"
    }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set tables [find_tables $block $macro_master]
set columns [lane_columns $block $tables]
set table_bottom 1e30
dict for {lane pair} $tables {
    set table_bottom [expr {min($table_bottom, [[[dict get $pair b] getBBox] yMin] / double($dbu))}]
}
set west_band_right [tcl::mathfunc::min {*}[lmap {lane column} $columns {lindex $column 0}]]

set regions [list [list "west band" $core_left $core_bottom $west_band_right $core_top]]
foreach lane $column_lanes {
    lassign [dict get $columns $lane] left right channel_left channel_right
    lappend regions [list "channel $lane" $channel_left $table_bottom $channel_right $core_top]
}
foreach lane $column_lanes {
    lassign [dict get $columns $lane] left right
    lappend regions [list "south strip $lane" $left $core_bottom $right $table_bottom]
}
# The two gcell rows along the south edge, where the read and write-back
# pins are reached
lappend regions [list "south pins" 0.0 0.0 [expr {[[$block getDieArea] xMax] / double($dbu)}] [expr {$core_bottom + 1.14}]]

# Room of a region: its area less the tables and their halos within it
proc overlap {a0 a1 b0 b1} {
    return [expr {max(0.0, min($a1, $b1) - max($a0, $b0))}]
}
proc room {x0 y0 x1 y1} {
    global tables dbu macro_halo
    set area [expr {($x1 - $x0) * ($y1 - $y0)}]
    dict for {lane pair} $tables {
        dict for {name macro} $pair {
            set box [$macro getBBox]
            set area [expr {$area - [overlap $x0 $x1 [expr {[$box xMin] / double($dbu) - $macro_halo}] \
                [expr {[$box xMax] / double($dbu) + $macro_halo}]] * [overlap $y0 $y1 \
                [expr {[$box yMin] / double($dbu) - $macro_halo}] [expr {[$box yMax] / double($dbu) + $macro_halo}]]}]
        }
    }
    return $area
}

# Standard-cell area by region, taps and fill left out, split by overlap
set cell_area [lrepeat [llength $regions] 0.0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [string match TAPCELL* [$master getName]] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    set bx0 [expr {[$box xMin] / double($dbu)}]
    set bx1 [expr {[$box xMax] / double($dbu)}]
    set by0 [expr {[$box yMin] / double($dbu)}]
    set by1 [expr {[$box yMax] / double($dbu)}]
    set index 0
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        set shared [expr {[overlap $bx0 $bx1 $x0 $x1] * [overlap $by0 $by1 $y0 $y1]}]
        if {$shared > 0} {
            lset cell_area $index [expr {[lindex $cell_area $index] + $shared}]
        }
        incr index
    }
}

# Gcell usage by region, each gcell counted where its centre lies
set channel [open $out.csv]
gets $channel header
if {![string match "x0,y0,x1,y1,value*" $header]} {
    give_up "unexpected usage map header '$header'"
}
set usage [lrepeat [llength $regions] {}]
set gcells 0
while {[gets $channel line] >= 0} {
    set fields [split $line ,]
    if {[llength $fields] != 5} {
        give_up "unexpected usage map line '$line'"
    }
    lassign $fields gx0 gy0 gx1 gy1 value
    set cx [expr {($gx0 + $gx1) / 2.0}]
    set cy [expr {($gy0 + $gy1) / 2.0}]
    incr gcells
    set index 0
    foreach region $regions {
        lassign $region name x0 y0 x1 y1
        if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
            lset usage $index [concat [lindex $usage $index] $value]
        }
        incr index
    }
}
close $channel
if {$gcells == 0} {
    give_up "empty usage map"
}

set report [open $out w]
set heading [format "%-16s %9s %9s %8s %8s %8s %7s %7s" region "room um2" "cells um2" density "mean use" "max use" ">=90%" ">100%"]
puts $report $heading
puts $heading
set total_room 0.0
set total_cells 0.0
set index 0
foreach region $regions {
    lassign $region name x0 y0 x1 y1
    set area [room $x0 $y0 $x1 $y1]
    set cells [lindex $cell_area $index]
    set values [lindex $usage $index]
    set count [llength $values]
    set mean [expr {$count ? [tcl::mathop::+ {*}$values] / $count : 0.0}]
    set max [expr {$count ? [tcl::mathfunc::max {*}$values] : 0.0}]
    set hot [llength [lmap value $values {if {$value >= 90.0} {set value} else continue}]]
    set over [llength [lmap value $values {if {$value > 100.0} {set value} else continue}]]
    set line [format "%-16s %9.1f %9.1f %7.1f%% %7.1f%% %7.1f%% %7d %7d" $name $area $cells \
        [expr {$area > 0 ? 100.0 * $cells / $area : 0.0}] $mean $max $hot $over]
    puts $report $line
    puts $line
    if {$name ne "south pins"} {
        set total_room [expr {$total_room + $area}]
        set total_cells [expr {$total_cells + $cells}]
    }
    incr index
}
set line [format "beside the tables: %.1f um2 of standard cells in %.1f um2 of room, density %.1f%%; %d gcells mapped" \
    $total_cells $total_room [expr {100.0 * $total_cells / $total_room}] $gcells]
puts $report $line
puts $line
close $report
exit
