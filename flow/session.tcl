# ============================================================================
# session.tcl : libraries, corners and checkpoints for every stage
# ============================================================================

source [file join [file dirname [info script]] config.tcl]
set_thread_count $thread_count
file mkdir $results_dir $reports_dir

proc read_libraries {} {
    global corner_names
    define_corners {*}$corner_names
    foreach corner $corner_names {
        foreach lib [corner_libs $corner] {
            read_liberty -corner $corner $lib
        }
    }
}

# The full adder's pins A, B, CI and CON are M1 fingers joined by V1 cuts
# under an M2 bar. The router dropped cuts of its own on the fingers next to
# the cell's, which breaks the deck's V1 corner spacing (V1.S.2), so the
# layout reads a copy of each cell LEF in which those pins keep only the
# bar, and the fingers and cuts stand as obstructions.
proc bar_only_lef {source target} {
    set channel [open $source]
    set lines [split [read $channel] \n]
    close $channel
    set output {}
    set macro ""
    set pin ""
    set layer ""
    set moved {}
    foreach line $lines {
        if {[regexp {^MACRO (\S+)} $line -> macro]} {
            set moved {}
        }
        regexp {^\s*PIN (\S+)} $line -> pin
        regexp {^\s*LAYER (\S+) ;} $line -> layer
        if {[regexp {^\s*END (\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        }
        set bar_pin [expr {[string match FAx1_* $macro] && $pin in {A B CI CON}}]
        if {$bar_pin && $layer in {M1 V1} && [regexp {^\s*(LAYER|RECT)} $line]} {
            if {[string match *RECT* $line]} {
                dict lappend moved $layer [string trim $line]
            }
            continue
        }
        lappend output $line
        if {[string match FAx1_* $macro] && [regexp {^\s*OBS\s*$} $line]} {
            dict for {name rects} $moved {
                lappend output "    LAYER $name ;"
                foreach rect $rects {
                    lappend output "      $rect"
                }
            }
        }
    }
    set channel [open $target w]
    puts -nonewline $channel [join $output \n]
    close $channel
}

proc read_physical_libraries {} {
    global tech_lef cell_lefs macro_lef results_dir
    read_lef $tech_lef
    file mkdir $results_dir/lef
    foreach lef $cell_lefs {
        set copy $results_dir/lef/[file tail $lef]
        bar_only_lef $lef $copy
        read_lef $copy
    }
    read_lef $macro_lef
}

# The SDC is read again behind the clock tree, so that port budgets follow it
proc read_constraints {{tree_built 0}} {
    global sdc_file platform_dir upper_layer_rc dont_use_cells
    set ::clock_tree_built $tree_built
    read_sdc $sdc_file
    if {$tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform_dir/setRC.tcl
    foreach {layer resistance} $upper_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance 1e-10
    }
    set_dont_use $dont_use_cells
}

# Port budgets count from the register clock pin nearest the mean arrival,
# which the constraints pick as they are read. Read at load, before any wire
# is known, they picked a pin ahead of the mean, so they are read again once
# the extracted wires are in.
proc read_extracted {spef} {
    read_spef $spef
    read_constraints 1
}

# A net's routing layers are kept as a property of the net in the database
# (routing_layers). The stage hook gives them to the router each time a
# stage loads the database, so that no later routing, the ECO round's
# included, depends on what the router keeps of an earlier session.
proc hold_net_layers {net layers} {
    set property [odb::dbStringProperty_find $net routing_layers]
    if {$property eq "NULL"} {
        odb::dbStringProperty_create $net routing_layers $layers
    } else {
        $property setValue $layers
    }
    stage_hook net_layers
}

proc load_stage {name {tree_built 0}} {
    global results_dir
    read_libraries
    read_db $results_dir/$name.odb
    read_constraints $tree_built
}

proc save_stage {name} {
    global results_dir
    write_db $results_dir/$name.odb
    write_def $results_dir/$name.def
}

# Tool-specific settings live outside the flow and are sourced by name
proc stage_hook {point} {
    if {[info exists ::env(FLOW_HOOKS)] && $::env(FLOW_HOOKS) ne ""} {
        set ::hook_point $point
        uplevel #0 [list source $::env(FLOW_HOOKS)]
    }
}

proc report_stage_timing {name} {
    global reports_dir
    set file $reports_dir/$name.timing.rpt
    report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} > $file
    report_checks -path_delay min -group_path_count 5 -format full_clock_expanded >> $file
    set worst [expr {1e12 * [sta::worst_slack_cmd max]}]
    set total [expr {1e12 * [sta::total_negative_slack_cmd max]}]
    set hold  [expr {1e12 * [sta::worst_slack_cmd min]}]
    set summary [format "%-16s wns %7.1f ps  core %7.1f ps  tns %9.1f ps  hold %7.1f ps  cells %6d  util %5.1f%%  slvt %4.1f%%" \
        $name $worst [core_worst_slack] $total $hold [llength [[ord::get_db_block] getInsts]] \
        [expr {100.0 * [rsz::utilization]}] [slvt_share]]
    foreach corner {slow fast} {
        append summary [format "  %s setup %7.1f hold %7.1f" $corner \
            [corner_worst_slack $corner max] [corner_worst_slack $corner min]]
    }
    puts $summary
    set channel [open $reports_dir/summary.txt a]
    puts $channel $summary
    close $channel
}

# Worst slack of one corner, setup (max) or hold (min), in ps
proc corner_worst_slack {corner kind} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $kind -group_path_count 1 -endpoint_path_count 1 -corner $corner] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Worst setup slack at registers and data outputs, leaving out scan_out and
# tdo, whose falling-edge launches get their early tap with the tree
proc core_worst_slack {} {
    set ends [all_registers -data_pins]
    foreach port [get_ports -quiet -filter "direction == output"] {
        if {![regexp {^(scan_out|tdo)} [get_full_name $port]]} {
            lappend ends $port
        }
    }
    set worst 1e30
    foreach path [find_timing_paths -path_delay max -group_path_count 1 -endpoint_path_count 1 -to $ends] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Share of standard cells in the SLVT flavour, in percent
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [[$inst getMaster] getName]
        if {[string match *_ASAP7_75t_* $master] && ![regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
            incr cells
            if {[string match *_SL $master]} {
                incr slvt
            }
        }
    }
    return [expr {$cells ? 100.0 * $slvt / $cells : 0.0}]
}
