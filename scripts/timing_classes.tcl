# ============================================================================
# timing_classes.tcl : failing endpoints of one mode and corner, by class
# ============================================================================

# Times a layout's netlist on its parasitics at one corner in one mode and
# writes every endpoint with negative setup or hold slack, its class and the
# cells of the failing cones. With TC_MARGIN (ps), endpoints with less slack
# than the margin are classed too, so that a layout that meets timing still
# shows its worst slack by class.
proc give_up {message} {
    puts "timing classes: cannot run: $message"
    exit 2
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
    return $::env($name)
}

set netlist [setting TC_NETLIST]
set spef    [setting TC_SPEF]
set sdc     [setting TC_SDC]
set corner  [setting TC_CORNER]
set out     [setting TC_OUT]
set margin  [expr {[info exists ::env(TC_MARGIN)] && $::env(TC_MARGIN) ne "" ? $::env(TC_MARGIN) : 0}]
if {![string is double -strict $margin]} {
    give_up "TC_MARGIN is $margin, not a number of ps"
}
foreach file [list $netlist $spef $sdc] {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
source flow/config.tcl
set role [lindex [lsearch -inline -exact -index 1 [lmap {name code} $corner_code {list $name $code}] $corner] 0]
if {$role eq ""} {
    give_up "no corner $corner among $corner_code"
}
foreach library [corner_libs $role] {
    read_liberty $library
}
read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
read_verilog $netlist
link_design sfu
read_spef $spef
set ::clock_tree_built 1
source $sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------
# By the path's ends: output ports by group, inputs by their source (rd_data
# into lanes 4 and 5 passes the pair group's port select), the tables' pins,
# the MBIST controller, the pair group, the write-back registers and the
# lanes by the stage that the capturing register's name ends in
proc path_class {start end} {
    if {[regexp {^(rd_grant)} $end]} {
        return rd_grant
    }
    if {[regexp {^(rd_reg|rd_quad)} $end]} {
        return rd_reg_quad
    }
    if {[regexp {^(wb_|op_ready|scan_out|tdo)} $end]} {
        return other_output
    }
    if {[string match *u_macro/* $end]} {
        return table_input
    }
    if {[string match *u_macro/* $start]} {
        return table_read
    }
    if {[string match *read_pending* $end]} {
        return table_input
    }
    if {[regexp {^rd_data} $start]} {
        if {[string match u_pair.* $end] || [regexp {^gen_lane\[[45]\]} $end]} {
            return rd_data_pair
        }
        return rd_data_quad
    }
    if {[regexp {^(op_valid|op_data|usage_mask|scan_|tms|tdi)} $start]} {
        return other_input
    }
    if {[string match u_mbist.* $end] || [string match u_mbist.* $start]} {
        return mbist
    }
    if {[regexp {^gen_lane\[[0-9]+\]\.u_lane\.([A-Za-z_]+?)([0-9]+)(\[|\$|_reg|/)} $end -> name stage]} {
        return lane_stage$stage
    }
    if {[string match gen_lane* $end]} {
        return lane_other
    }
    if {[string match u_pair.* $end]} {
        return pair_group
    }
    if {[string match u_writeback.* $end]} {
        return write_back
    }
    return control
}

proc pin_name {pin} {
    return [get_full_name $pin]
}

set channel [open $out w]
puts $channel "kind\tslack_ps\tclass\tstartpoint\tendpoint"
set counts {}
set totals {}
set worst {}
foreach {kind delay} {setup max hold min} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $margin]
    foreach path $paths {
        set slack [get_property $path slack]
        set start [pin_name [get_property $path startpoint]]
        set end   [pin_name [get_property $path endpoint]]
        set class [path_class $start $end]
        puts $channel [format "%s\t%.1f\t%s\t%s\t%s" $kind $slack $class $start $end]
        dict incr counts "$kind $class"
        dict set totals "$kind $class" [expr {[dict exists $totals "$kind $class"] ? [dict get $totals "$kind $class"] + $slack : $slack}]
        if {![dict exists $worst "$kind $class"] || $slack < [dict get $worst "$kind $class"]} {
            dict set worst "$kind $class" $slack
        }
    }
}
close $channel

# ----------------------------------------------------------------------------
# Cells of the failing cones
# ----------------------------------------------------------------------------
# A cell lies in a failing setup cone when the worst path through one of its
# data outputs misses. Clock tree cells are left out. Its flavour shows how many are SLVT already.
set cone_cells 0
set cone_slvt  0
set cone_registers 0
foreach cell [get_cells *] {
    set failing 0
    foreach pin [get_pins -quiet -of_objects $cell -filter "direction == output"] {
        if {[sta::is_clock $pin]} {
            continue
        }
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack ne "INF" && $slack < 0} {
            set failing 1
            break
        }
    }
    if {$failing} {
        incr cone_cells
        set master [get_property $cell ref_name]
        if {[string match *_SL $master]} {
            incr cone_slvt
        }
        if {[regexp {^(SDF|DFF|DHL|DLL)} $master]} {
            incr cone_registers
        }
    }
}

puts [format "timing classes: corner %s, sdc %s" $corner $sdc]

# Worst setup slack of each output group, met or not
foreach {group pattern} {rd_grant rd_grant* rd_reg_quad {rd_reg* rd_quad*} write_back {wb_* op_ready}
    scan_out scan_out* tdo tdo} {
    set paths [find_timing_paths -path_delay max -to [get_ports $pattern] -group_path_count 1 -endpoint_path_count 1]
    if {[llength $paths] == 0} {
        give_up "no timed path to the outputs $pattern"
    }
    puts [format "output %-12s worst setup %8.1f ps at %s" $group [get_property [lindex $paths 0] slack] \
        [get_full_name [get_property [lindex $paths 0] endpoint]]]
}
foreach key [lsort [dict keys $counts]] {
    puts [format "class %-6s %-14s endpoints %6d  worst %8.1f ps  total %11.1f ps" {*}$key \
        [dict get $counts $key] [dict get $worst $key] [dict get $totals $key]]
}
puts [format "cones: %d cells on failing setup paths (%d registers among them, %d SLVT already)" \
    $cone_cells $cone_registers $cone_slvt]
puts [format "worst: setup %.1f ps, hold %.1f ps, setup total %.1f ps" \
    [expr {1e12 * [sta::worst_slack_cmd max]}] [expr {1e12 * [sta::worst_slack_cmd min]}] \
    [expr {1e12 * [sta::total_negative_slack_cmd max]}]]
