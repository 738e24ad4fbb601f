# ============================================================================
# check_handoff.tcl : hand-off abstract, timing models and SDC read back
# ============================================================================

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow config.tcl]

# Clock-to-output is read at the output load of the port budgets. The
# period enters none of the figures.
set probe_load   5
set probe_period 1000

proc give_up {message} {
    puts "handoff check: $message"
    exit 1
}

proc setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        give_up "$name is not set"
    }
    return $::env($name)
}

proc need_file {file} {
    if {![file readable $file] || [file size $file] == 0} {
        give_up "cannot read $file, or it is empty"
    }
}

proc read_or_give_up {command file} {
    need_file $file
    if {[catch {{*}$command $file} message]} {
        give_up "cannot read $file: $message"
    }
}

# One time of the worst path, read before the next search frees it
proc path_time {side time args} {
    set path [find_timing_paths -path_delay $side {*}$args]
    if {[llength $path] != 1} {
        give_up "the model has no $side path [lindex $args 0] [get_full_name [lindex $args 1]]"
    }
    return [sta::time_sta_ui [$path $time]]
}

# Port declarations of the netlist's top module, and its ports bit by bit
proc netlist_ports {netlist} {
    need_file $netlist
    set channel [open $netlist]
    set declarations {}
    set bits {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
        if {![regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} $line -> direction high low name]} {
            continue
        }
        lappend declarations [list $direction $high $low $name]
        if {$high eq ""} {
            dict set bits $name $direction
        } else {
            for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
                dict set bits "$name\[$bit\]" $direction
            }
        }
    }
    close $channel
    if {![llength $declarations]} {
        give_up "no ports in $netlist"
    }
    return [list $declarations $bits]
}

set check   [setting HANDOFF_CHECK]
set file    [setting HANDOFF_FILE]
lassign [netlist_ports [setting HANDOFF_NETLIST]] declarations netlist_bits

switch -- $check {
    lef {
        # --------------------------------------------------------------------
        # Abstract
        # --------------------------------------------------------------------
        read_or_give_up read_lef $tech_lef
        read_or_give_up read_lef $file
        set master [[ord::get_db] findMaster $design_top]
        if {$master eq "NULL"} {
            give_up "$file has no macro $design_top"
        }
        if {[$master getType] ne "BLOCK"} {
            give_up "$design_top in $file is of class [$master getType], not BLOCK"
        }

        set signal_layers [list $pin_layer_hor $pin_layer_ver]
        set signal_pins 0
        set supply_pins {}
        foreach mterm [$master getMTerms] {
            set name [$mterm getName]
            set layers {}
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    lappend layers [[$box getTechLayer] getName]
                }
            }
            set layers [lsort -unique $layers]
            if {![llength $layers]} {
                give_up "pin $name has no shape"
            }
            if {[$mterm getSigType] in {POWER GROUND}} {
                lappend supply_pins "$name on [join $layers {, }]"
                continue
            }
            if {![dict exists $netlist_bits $name]} {
                give_up "pin $name is not a port of the netlist"
            }
            set direction [string tolower [$mterm getIoType]]
            if {$direction ne [dict get $netlist_bits $name]} {
                give_up "pin $name is $direction in the LEF and [dict get $netlist_bits $name] in the netlist"
            }
            foreach layer $layers {
                if {$layer ni $signal_layers} {
                    give_up "pin $name lies on $layer, not on [join $signal_layers { or }]"
                }
            }
            incr signal_pins
        }
        if {$signal_pins != [dict size $netlist_bits]} {
            give_up "$signal_pins signal pins for [dict size $netlist_bits] netlist ports"
        }
        if {[llength $supply_pins] != 2} {
            give_up "supply pins: [join $supply_pins {; }]"
        }

        set obstructions [$master getObstructions]
        if {![llength $obstructions]} {
            give_up "$file has no obstructions"
        }
        set obstruction_layers [lsort -unique [lmap box $obstructions {[$box getTechLayer] getName}]]
        set units [[ord::get_db_tech] getDbUnitsPerMicron]
        puts [format "handoff lef: %d pins (%d signal on %s, %s), %d obstruction shapes on %d layers, %.3f x %.3f um" \
            [expr {$signal_pins + [llength $supply_pins]}] $signal_pins [join $signal_layers { and }] \
            [join $supply_pins {, }] [llength $obstructions] [llength $obstruction_layers] \
            [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
    }

    lib {
        # --------------------------------------------------------------------
        # Timing model of one mode at one corner
        # --------------------------------------------------------------------
        set library [setting HANDOFF_LIBRARY]
        read_or_give_up read_lef $tech_lef
        read_or_give_up read_lef [setting HANDOFF_LEF]
        read_or_give_up read_liberty $file
        set cell [get_lib_cells -quiet $library/$design_top]
        if {[llength $cell] != 1} {
            give_up "$file has no cell $library/$design_top"
        }
        set arcs [llength [$cell timing_arc_sets]]
        if {$arcs == 0} {
            give_up "$file has no timing arcs"
        }

        dict for {name direction} $netlist_bits {
            set pin [get_lib_pins -quiet "$library/$design_top/$name"]
            if {[llength $pin] != 1} {
                give_up "$file has no pin $name"
            }
            if {[get_property $pin direction] ne $direction} {
                give_up "pin $name is [get_property $pin direction] in $file and $direction in the netlist"
            }
        }

        # A wrapper with the netlist's ports places the model alone
        set wrapper [setting HANDOFF_WORK]/${library}_probe.v
        set ports [lmap declaration $declarations {lindex $declaration 3}]
        set lines [list "module ${design_top}_probe ([join $ports {, }]);"]
        foreach declaration $declarations {
            lassign $declaration direction high low name
            lappend lines [expr {$high eq "" ? "  $direction $name;" : "  $direction \[$high:$low\] $name;"}]
        }
        lappend lines "  $design_top u_$design_top ([join [lmap port $ports {format .%s(%s) $port $port}] {, }]);"
        lappend lines endmodule
        file mkdir [file dirname $wrapper]
        set channel [open $wrapper w]
        puts $channel [join $lines \n]
        close $channel
        read_or_give_up read_verilog $wrapper
        if {[catch {link_design ${design_top}_probe} message]} {
            give_up "the model does not link: $message"
        }

        create_clock -name clk -period $probe_period [get_ports clk]
        set_input_delay 0 -clock clk [get_ports {rd_data[0]}]
        set_output_delay 0 -clock clk [get_ports {wb_data[0]}]
        set_load $probe_load [get_ports {wb_data[0]}]
        # Propagated, so that the model's own clock tree counts
        set_propagated_clock [all_clocks]

        set output_late  [path_time max data_arrival_time -to [get_ports {wb_data[0]}]]
        set output_early [path_time min data_arrival_time -to [get_ports {wb_data[0]}]]
        set setup        [path_time max margin -from [get_ports {rd_data[0]}]]
        set hold         [path_time min margin -from [get_ports {rd_data[0]}]]
        puts [format "handoff lib %s: %d timing arcs, wb_data\[0\] clock-to-output %.1f ps (early %.1f ps) at %g fF, rd_data\[0\] setup %.1f ps, hold %.1f ps" \
            $library $arcs $output_late $output_early $probe_load $setup $hold]
    }

    sdc {
        # --------------------------------------------------------------------
        # Mode constraints on the netlist
        # --------------------------------------------------------------------
        foreach lef [concat [list $tech_lef] $cell_lefs [list $macro_lef]] {
            read_or_give_up read_lef $lef
        }
        foreach lib [corner_libs slow] {
            read_or_give_up read_liberty $lib
        }
        read_or_give_up read_verilog [setting HANDOFF_NETLIST]
        if {[catch {link_design $design_top} message]} {
            give_up "the netlist does not link: $message"
        }
        read_or_give_up read_sdc $file
        set clocks [lsort [lmap clock [all_clocks] {get_name $clock}]]
        if {$clocks ne {clk tck}} {
            give_up "$file defines the clocks {$clocks}, not clk and tck"
        }
        puts "handoff sdc: [file tail $file] reads on the netlist, clocks [join $clocks {, }]"
    }

    default {
        give_up "unknown check $check"
    }
}
exit 0
