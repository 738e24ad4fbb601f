# ============================================================================
# standin_top.tcl : port group slack, block alone and at a top
# ============================================================================

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow config.tcl]

proc give_up {message} {
    puts "standin: $message"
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

# clk's period as a mode file sets it
proc sdc_clk_period {file} {
    need_file $file
    set channel [open $file]
    set found [regexp -all -inline -line {^\s*set\s+sfu_clk_period\s+(\S+)\s*$} [read $channel]]
    close $channel
    if {[llength $found] != 2 || ![string is double -strict [lindex $found 1]]} {
        give_up "$file does not set sfu_clk_period once"
    }
    return [lindex $found 1]
}

set step   [setting STANDIN_STEP]
set mode   [setting STANDIN_MODE]
set corner [setting STANDIN_CORNER]
set output [setting STANDIN_OUT]

# ----------------------------------------------------------------------------
# Port groups and their budgets
# ----------------------------------------------------------------------------
# The mode files are release 1.0's unless the make names a speed grade's
# folder. clk's period is the one the mode file sets, tck's is 20 ns.
set sdc_dir  [expr {[info exists ::env(STANDIN_SDC_DIR)] ? $::env(STANDIN_SDC_DIR) : "constraints"}]
set mode_sdc $sdc_dir/${design_top}_$mode.sdc
if {$mode ni {func shift}} {
    give_up "no mode $mode"
}
set clock_periods [dict create $mode [list clk [sdc_clk_period $mode_sdc] tck 20000]]

# name, clock, direction, ports, late budget in ps or "half" for half the
# clock period; every early budget is 0. scan_en is held in every mode and
# has no timed path.
set port_groups {
    rd_data    clk input  {rd_data*}                                  430
    sequencer  clk input  {op_valid op_data* usage_mask*}             530
    writeback  clk output {wb_* op_ready rd_grant* rd_reg* rd_quad*}  480
    scan_in    clk input  {scan_in*}                                  half
    scan_out   clk output {scan_out*}                                 half
    tap_in     tck input  {tms tdi}                                   half
    tap_out    tck output {tdo}                                       half
}
set setup_uncertainty 32
set hold_uncertainty  8
set early_derate      0.95
set late_derate       1.05
set port_load         5
set port_driver       BUFx4_ASAP7_75t_R
set standin_flop      DFFHQNx1_ASAP7_75t_R

set scan_enable [dict get {func 0 shift 1} $mode]
set code_corner [lindex [dict filter $corner_code value $corner] 0]
if {$code_corner eq ""} {
    give_up "no corner $corner in [dict values $corner_code]"
}

proc budget {value clock} {
    if {$value eq "half"} {
        return [expr {[dict get $::clock_periods $::mode $clock] / 2.0}]
    }
    return $value
}

# Worst path of each side through the given options, as a result line
proc group_line {group side args} {
    set worst ""
    foreach path [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 {*}$args] {
        set slack [sta::time_sta_ui [$path slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set worst [list $slack [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        }
    }
    if {$worst eq ""} {
        return [join [list $group $side none - -] \t]
    }
    lassign $worst slack from to
    return [join [list $group $side [format %.1f $slack] $from $to] \t]
}

# Early and late arrival of a clock's rising edge at a register clock pin
proc pin_arrivals {pin clock} {
    set times {}
    foreach side {min max} {
        set found [::clock_arrival::edges [lindex [$pin vertices] 0] rise $side]
        set keys [dict keys $found [list $clock * rise]]
        if {[llength $keys] != 1} {
            give_up "no single $side arrival of $clock at [get_full_name $pin]"
        }
        lappend times [format %.1f [sta::time_sta_ui [dict get $found [lindex $keys 0]]]]
    }
    return $times
}

proc write_results {lines} {
    file mkdir [file dirname $::output]
    set channel [open $::output w]
    puts $channel [join [concat [list "# $::step $::mode $::corner"] $lines] \n]
    close $channel
    puts [join $lines \n]
}

switch -- $step {
    block {
        # --------------------------------------------------------------------
        # Final netlist with the sign-off's parasitics and the mode SDC
        # --------------------------------------------------------------------
        foreach lef [concat [list $tech_lef] $cell_lefs [list $macro_lef]] {
            read_or_give_up read_lef $lef
        }
        foreach lib [corner_libs $code_corner] {
            read_or_give_up read_liberty $lib
        }
        read_or_give_up read_verilog [setting STANDIN_NETLIST]
        if {[catch {link_design $design_top} message]} {
            give_up "the netlist does not link: $message"
        }
        read_or_give_up read_spef [setting STANDIN_SPEF]

        # The timer passes no rising edge through a clock gate whose test
        # enable is held at 1, which in shift mode leaves the registers behind
        # the gates with a falling edge only. scan_en is therefore held at the
        # scan flops' enables, and the gates' test enables stay free.
        rename set_case_analysis standin_set_case_analysis
        proc set_case_analysis {value objects} {
            if {$value == 1 && [llength $objects] == 1 && [get_full_name $objects] eq "scan_en"} {
                set enables [get_pins -quiet [lmap cell [get_cells -hierarchical -filter "ref_name =~ SDF*"] {
                    format %s/SE [get_full_name $cell]
                }]]
                if {![llength $enables]} {
                    give_up "no scan flop enables for scan_en"
                }
                puts "standin: scan_en held at 1 on [llength $enables] scan flop enables"
                return [standin_set_case_analysis $value $enables]
            }
            standin_set_case_analysis $value $objects
        }

        set ::clock_tree_built 1
        read_or_give_up read_sdc $mode_sdc
        set_propagated_clock [all_clocks]

        set lines {}
        foreach {group clock direction patterns late} $port_groups {
            set ports [get_ports $patterns]
            set ends [expr {$direction eq "input" ? "-from" : "-to"}]
            foreach side {max min} {
                lappend lines [group_line $group $side $ends $ports]
            }
        }

        # Mean arrival, and that of the reference pins of the budgets here
        # and in the hand-off's resolved SDC
        set handoff_sdc [setting STANDIN_HANDOFF_SDC]
        need_file $handoff_sdc
        set channel [open $handoff_sdc]
        set handoff_text [read $channel]
        close $channel
        foreach {clock variable} {clk clk_outside tck tck_outside} {
            lappend lines [join [list mean_arrival $clock [format %.1f [mean_clock_arrival $clock]] - -] \t]
            set pin [dict get [set ::$variable] -reference_pin]
            lassign [pin_arrivals $pin $clock] early late
            lappend lines [join [list reference_early_arrival $clock $early [get_full_name $pin] -] \t]
            lappend lines [join [list reference_late_arrival $clock $late [get_full_name $pin] -] \t]
            set name ""
            foreach line [split $handoff_text \n] {
                if {[string match "set $variable *" $line]} {
                    regexp {\-reference_pin \[get_pins \{([^\}]+)\}\]} $line -> name
                }
            }
            if {$name eq ""} {
                give_up "$handoff_sdc has no reference pin for $clock"
            }
            lassign [pin_arrivals [get_pins $name] $clock] early late
            lappend lines [join [list handoff_reference_arrival $clock [format %.1f [expr {($early + $late) / 2}]] $name -] \t]
        }
        write_results $lines
    }

    top {
        # --------------------------------------------------------------------
        # Stand-in top from the abstract and the timing model
        # --------------------------------------------------------------------
        set model [setting STANDIN_LIB]
        set abstract [setting STANDIN_LEF]
        set work_dir [setting STANDIN_WORK]
        file mkdir $work_dir

        foreach lef [concat [list $tech_lef] $cell_lefs [list $abstract]] {
            read_or_give_up read_lef $lef
        }
        foreach lib [corner_libs $code_corner] {
            read_or_give_up read_liberty $lib
        }
        read_or_give_up read_liberty $model
        set master [[ord::get_db] findMaster $design_top]
        if {$master eq "NULL"} {
            give_up "$abstract has no macro $design_top"
        }
        set model_cells [get_lib_cells -quiet */$design_top]
        if {[llength $model_cells] != 1} {
            give_up "$model gives [llength $model_cells] cells named $design_top"
        }
        set model_cell [lindex $model_cells 0]

        # Buses of the abstract, each from bit 0 up, and the model must have
        # every bit
        set widths {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            set name [$mterm getName]
            set base $name
            set bit -1
            regexp {^(.+)\[(\d+)\]$} $name -> base bit
            dict set widths $base [expr {max([dict exists $widths $base] ? [dict get $widths $base] : 0, $bit + 1)}]
            dict set directions $base [string tolower [$mterm getIoType]]
            if {[llength [get_lib_pins -quiet [get_full_name $model_cell]/$name]] != 1} {
                give_up "$model has no pin $name of the abstract"
            }
        }

        # Group of each bus, by the first pattern that matches it
        set bus_group {}
        foreach {group clock direction patterns late} $port_groups {
            foreach base [dict keys $widths] {
                if {[dict exists $bus_group $base]} {
                    continue
                }
                foreach pattern $patterns {
                    if {[string match $pattern $base]} {
                        if {[dict get $directions $base] ne $direction} {
                            give_up "$base is [dict get $directions $base], group $group is $direction"
                        }
                        dict set bus_group $base $group
                        break
                    }
                }
            }
        }

        # Verilog of the top: launch flops with a port driver ahead of every
        # grouped input, capture flops behind every grouped output, the other
        # ports as ports of the top
        set top ${design_top}_standin
        set top_ports {clk tck standin_clk standin_tck standin_data}
        set body {}
        set connections {}
        set launch {clk {} tck {}}
        set capture {clk {} tck {}}
        foreach base [lsort [dict keys $widths]] {
            set width [dict get $widths $base]
            set direction [dict get $directions $base]
            if {$base in {clk tck}} {
                lappend connections ".$base\($base\)"
                continue
            }
            if {![dict exists $bus_group $base]} {
                lappend top_ports $base
                lappend body [expr {$width ? "  $direction \[[expr {$width - 1}]:0\] $base;" : "  $direction $base;"}]
                lappend connections ".$base\($base\)"
                continue
            }
            set group [dict get $bus_group $base]
            set clock [lindex $port_groups [expr {[lsearch -exact $port_groups $group] + 1}]]
            set net net_$base
            lappend body [expr {$width ? "  wire \[[expr {$width - 1}]:0\] $net;" : "  wire $net;"}]
            lappend connections ".$base\($net\)"
            set bits [expr {$width ? $width : 1}]
            for {set bit 0} {$bit < $bits} {incr bit} {
                set suffix [expr {$width ? "_$bit" : ""}]
                set bit_net [expr {$width ? "$net\[$bit\]" : $net}]
                if {$direction eq "input"} {
                    lappend body "  $standin_flop launch_$base$suffix (.CLK(standin_$clock), .D(standin_data), .QN(launch_q_$base$suffix));"
                    lappend body "  $port_driver drive_$base$suffix (.A(launch_q_$base$suffix), .Y($bit_net));"
                    dict lappend launch $clock launch_$base$suffix
                    dict lappend group_cells $group launch_$base$suffix
                } else {
                    lappend body "  $standin_flop capture_$base$suffix (.CLK(standin_$clock), .D($bit_net), .QN());"
                    dict lappend capture $clock capture_$base$suffix
                    dict lappend group_cells $group capture_$base$suffix
                    dict lappend group_nets $group $bit_net
                }
            }
        }
        set verilog [list "module $top ([join $top_ports {, }]);"]
        foreach port {clk tck standin_clk standin_tck standin_data} {
            lappend verilog "  input $port;"
        }
        set verilog [concat $verilog $body [list "  $design_top u_$design_top ([join $connections {, }]);" endmodule]]
        set top_file $work_dir/$top.v
        set channel [open $top_file w]
        puts $channel [join $verilog \n]
        close $channel
        read_or_give_up read_verilog $top_file
        if {[catch {link_design $top} message]} {
            give_up "the stand-in top does not link: $message"
        }

        # Clocks, with the block's own tree in its model and the stand-in
        # flops at the block's mean arrival. The clocks must be propagated:
        # with an ideal clock the timer moves the model's checks and arcs by
        # its clock tree paths. Each clock enters on two ports, so that the
        # block's pin alone has the specification's port driver, as in the
        # block's own timing.
        foreach clock {clk tck} {
            create_clock -name $clock -period [dict get $clock_periods $mode $clock] [get_ports [list $clock standin_$clock]]
        }
        set_propagated_clock [all_clocks]
        set_driving_cell -lib_cell $port_driver -pin Y [get_ports {clk tck}]
        set_clock_uncertainty -setup $setup_uncertainty [all_clocks]
        set_clock_uncertainty -hold  $hold_uncertainty  [all_clocks]
        # Stand-in flop latency in one of two frames. "mean" is a tree of the
        # block's mean depth, derated as the top derates its own. "reference"
        # is the block's own frame, which leaves the views' own error: the
        # budgets count from the reference register's early arrival for an
        # input's hold and an output's hold, and from its late arrival for
        # setup. The timer takes a capture flop's late latency for hold and
        # its early one for setup, so the capture flops get the two swapped.
        set frame [setting STANDIN_FRAME]
        set block_results [setting STANDIN_BLOCK]
        need_file $block_results
        set channel [open $block_results]
        set block_lines [split [read -nonewline $channel] \n]
        close $channel
        if {[lindex $block_lines 0] ne "# block $mode $corner"} {
            give_up "$block_results is not the block's result in $mode mode at $corner"
        }
        foreach line $block_lines {
            lassign [split $line \t] name clock value
            if {[string match *arrival $name]} {
                dict set block_arrivals $name $clock $value
            }
        }
        foreach clock {clk tck} {
            switch -- $frame {
                mean {
                    set mean [dict get $block_arrivals mean_arrival $clock]
                    set latency [list [expr {$early_derate * $mean}] [expr {$late_derate * $mean}]]
                }
                reference {
                    set latency [list [dict get $block_arrivals reference_early_arrival $clock] \
                                     [dict get $block_arrivals reference_late_arrival $clock]]
                }
                default {
                    give_up "unknown frame $frame"
                }
            }
            set launch_pins [get_pins [lmap flop [dict get $launch $clock] {format %s/CLK $flop}]]
            set capture_pins [get_pins [lmap flop [dict get $capture $clock] {format %s/CLK $flop}]]
            lassign $latency early late
            set_clock_latency -min $early $launch_pins
            set_clock_latency -max $late  $launch_pins
            if {$frame eq "reference"} {
                set_clock_latency -min $late  $capture_pins
                set_clock_latency -max $early $capture_pins
            } else {
                set_clock_latency -min $early $capture_pins
                set_clock_latency -max $late  $capture_pins
            }
            dict set standin_latency $clock $latency
        }

        # The top's own derate on the block. The stand-in flops and drivers
        # carry the budgets, which are not derated.
        set_timing_derate -early $early_derate
        set_timing_derate -late  $late_derate
        set standin_cells [get_cells {launch_* drive_* capture_*}]
        set_timing_derate -cell_delay -early 1.0 $standin_cells
        set_timing_derate -cell_delay -late  1.0 $standin_cells

        set_case_analysis $scan_enable [get_pins u_$design_top/scan_en]

        # Budgets at the stand-in flops: a launch flop's clock-to-output is
        # the input budget, a capture flop's setup the output budget, and
        # both early budgets are 0. The port driver gives the input slew and
        # no delay, since a budget is the arrival at the block's pin.
        set flop_input [get_lib_pins */$standin_flop/D]
        set flop_capacitance [get_property [lindex $flop_input 0] capacitance]
        foreach {group clock direction patterns late} $port_groups {
            if {![dict exists $group_cells $group]} {
                continue
            }
            set late [budget $late $clock]
            foreach cell [dict get $group_cells $group] {
                if {$direction eq "input"} {
                    set_assigned_delay -cell -max -from $cell/CLK -to $cell/QN $late
                    set_assigned_delay -cell -min -from $cell/CLK -to $cell/QN 0
                    set driver [string map {launch_ drive_} $cell]
                    set_assigned_delay -cell -from $driver/A -to $driver/Y 0
                } else {
                    set_assigned_check -setup -from $cell/CLK -to $cell/D $late
                    set_assigned_check -hold  -from $cell/CLK -to $cell/D 0
                }
            }
            if {$direction eq "output"} {
                set_load [expr {$port_load - $flop_capacitance}] [get_nets [dict get $group_nets $group]]
            }
        }

        set lines {}
        foreach {group clock direction patterns late} $port_groups {
            set pins [get_pins -quiet [lmap pattern $patterns {format u_%s/%s $design_top $pattern}]]
            set ends [expr {$direction eq "input" ? "-to" : "-through"}]
            foreach side {max min} {
                lappend lines [group_line $group $side $ends $pins]
            }
        }
        foreach clock {clk tck} {
            lassign [dict get $standin_latency $clock] early late
            lappend lines [join [list standin_early_arrival $clock [format %.1f $early] $frame -] \t]
            lappend lines [join [list standin_late_arrival $clock [format %.1f $late] $frame -] \t]
        }
        write_results $lines
    }

    default {
        give_up "unknown step $step"
    }
}
exit 0
