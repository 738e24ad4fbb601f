# ============================================================================
# global_route.tcl : global routes, repair and SLVT recovery at 1.0 GHz
# ============================================================================

source [file join [file dirname [info script]] .. session.tcl]
source [file join [file dirname [info script]] config.tcl]

load_stage 7_cts 1
stage_hook global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $grt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports_dir/8_congestion.rpt -verbose

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_utilization $max_util_pct
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_util_pct
estimate_parasitics -global_routing
report_stage_timing 8_global_route_repaired

# ----------------------------------------------------------------------------
# SLVT back to LVT where slack allows
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set cell_count 0
set slvt_cells {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match *_ASAP7_75t_* $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
        incr cell_count
        if {[string match *_SL $master]} {
            lappend slvt_cells $inst
        }
    }
}

# Worst setup slack through a cell's outputs and at the drivers of its
# inputs, whose load the swap changes
proc cell_slack {cell} {
    set pins [get_pins -quiet -of_objects $cell -filter "direction == output"]
    foreach input [get_pins -quiet -of_objects $cell -filter "direction == input"] {
        lappend pins {*}[get_pins -quiet -of_objects [get_nets -quiet -of_objects $input] -filter "direction == output"]
    }
    set worst 1e30
    foreach pin $pins {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

# Clock tree cells, clock gates and cells held by the flow stay as they are
set candidates {}
foreach inst $slvt_cells {
    set master [[$inst getMaster] getName]
    set lvt [regsub {_SL$} $master _L]
    if {[$inst isDoNotTouch] || [string match ICG* $master] || [[ord::get_db] findMaster $lvt] eq "NULL"} {
        continue
    }
    set cell [get_cells [$inst getName]]
    set outputs [get_pins -quiet -of_objects $cell -filter "direction == output"]
    if {[llength [lmap pin $outputs {if {[sta::is_clock $pin]} {set pin} else continue}]] > 0} {
        continue
    }
    lappend candidates [list [cell_slack $cell] [$inst getName] $master $lvt]
}

set slvt_count [llength $slvt_cells]
set slvt_goal [expr {int(floor($slvt_aim / 100.0 * $cell_count))}]
set swapped 0
set kept 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
    lassign $entry slack name master lvt
    if {$slvt_count <= $slvt_goal || $slack < $slvt_margin} {
        break
    }
    replace_cell $name $lvt
    if {[cell_slack [get_cells $name]] < $slvt_margin} {
        replace_cell $name $master
        incr kept
    } else {
        incr slvt_count -1
        incr swapped
    }
}
puts [format "slvt: %d cells back to LVT, %d kept for their slack, %d SLVT of %d cells (%.1f%%), aim %.1f%%" \
    $swapped $kept $slvt_count $cell_count [expr {100.0 * $slvt_count / $cell_count}] $slvt_aim]

# ----------------------------------------------------------------------------
# Hold and legal placement
# ----------------------------------------------------------------------------
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_util_pct
detailed_placement -max_displacement $detail_max_disp
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/8_congestion_after_repair.rpt

estimate_parasitics -global_routing
report_stage_timing 8_global_route

save_stage 8_global_route
