# ============================================================================
# clock_report.tcl : insertion delay and skew at register and macro pins
# ============================================================================

# Latest arrival (slow corner, late derate) and earliest arrival (fast corner,
# early derate) of the rising edge at each register and macro clock pin of a
# clock, with the pins in an offset list left out
proc clock_arrivals {clock_name skip_patterns} {
    set late {}
    set early {}
    foreach pin [get_pins -hierarchical */*] {
        if {![get_property $pin is_register_clock]} {
            continue
        }
        set clocks [get_property $pin clocks]
        if {[llength $clocks] == 0 || [lsearch -exact [get_full_name $clocks] $clock_name] < 0} {
            continue
        }
        set name [get_full_name $pin]
        set skipped 0
        foreach pattern $skip_patterns {
            if {[string match $pattern $name]} {
                set skipped 1
            }
        }
        if {$skipped} {
            continue
        }
        set maximum [get_property $pin arrival_max_rise]
        set minimum [get_property $pin arrival_min_rise]
        if {$maximum eq "" || $minimum eq ""} {
            continue
        }
        lappend late [list $name $maximum]
        lappend early [list $name $minimum]
    }
    return [list $late $early]
}

proc spread {pairs} {
    set values [lsort -real [lmap pair $pairs {lindex $pair 1}]]
    set total 0.0
    foreach value $values {
        set total [expr {$total + $value}]
    }
    return [list [lindex $values 0] [lindex $values end] [expr {$total / max(1, [llength $values])}] [llength $values]]
}

# Clock pins of the registers next to the data ports, reached through up to
# eight gates; clock, reset, scan and TAP ports left out
proc port_register_pins {} {
    set block [ord::get_db_block]
    set registers {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^(clk|tck|rst_n|trst_n|tms|tdi|tdo|scan_)} [$bterm getName]]} {
            continue
        }
        set net [$bterm getNet]
        if {$net eq "NULL"} {
            continue
        }
        set frontier [list $net]
        for {set depth 0} {$depth < 8 && [llength $frontier] > 0} {incr depth} {
            set next {}
            foreach net $frontier {
                foreach iterm [$net getITerms] {
                    set inst [$iterm getInst]
                    set master [[$inst getMaster] getName]
                    set inward [expr {[$bterm getIoType] eq "INPUT"}]
                    if {$inward == [$iterm isOutputSignal]} {
                        continue
                    }
                    if {[$inst findITerm CLK] ne "NULL"} {
                        lappend registers [$inst getName]
                    } elseif {![[$inst getMaster] isBlock]} {
                        foreach other [$inst getITerms] {
                            if {[$other getSigType] in {POWER GROUND} || [$other isOutputSignal] != $inward} {
                                continue
                            }
                            if {[$other getNet] ne "NULL"} {
                                lappend next [$other getNet]
                            }
                        }
                    }
                }
            }
            set frontier $next
        }
    }
    set pins {}
    foreach name [lsort -unique $registers] {
        lappend pins "[string map {\\ {}} $name]/CLK"
    }
    return $pins
}

# Writes the figures and returns them as {insertion skew_late skew_early mean}
proc report_clock_tree {clock_name skip_patterns file} {
    lassign [clock_arrivals $clock_name $skip_patterns] late early
    if {[llength $late] == 0} {
        error "clock_report: no register clock pins on $clock_name"
    }
    lassign [spread $late] late_min late_max late_mean count
    lassign [spread $early] early_min early_max early_mean
    set channel [open $file w]
    puts $channel [format "clock %s, %d register and macro pins" $clock_name $count]
    puts $channel [format "%-34s %8s %8s %8s %8s" figure min max mean skew]
    puts $channel [format "%-34s %8.1f %8.1f %8.1f %8.1f" "late arrival, slow corner (ps)" \
        $late_min $late_max $late_mean [expr {$late_max - $late_min}]]
    puts $channel [format "%-34s %8.1f %8.1f %8.1f %8.1f" "early arrival, fast corner (ps)" \
        $early_min $early_max $early_mean [expr {$early_max - $early_min}]]
    set port_pins [port_register_pins]
    set port_late {}
    foreach pair $late {
        if {[lindex $pair 0] in $port_pins} {
            lappend port_late $pair
        }
    }
    if {[llength $port_late] > 0} {
        lassign [spread $port_late] port_min port_max port_mean port_count
        puts $channel [format "%-34s %8.1f %8.1f %8.1f %8.1f" "port registers ($port_count), slow (ps)" \
            $port_min $port_max $port_mean [expr {$port_max - $port_min}]]
        puts $channel [format "%-34s %8.1f %8.1f" "port registers from the mean (ps)" \
            [expr {$port_min - $late_mean}] [expr {$port_max - $late_mean}]]
    }
    puts $channel "\nlatest pins"
    foreach pair [lrange [lsort -real -decreasing -index 1 $late] 0 9] {
        puts $channel [format "  %8.1f %s" [lindex $pair 1] [lindex $pair 0]]
    }
    puts $channel "earliest pins"
    foreach pair [lrange [lsort -real -index 1 $late] 0 9] {
        puts $channel [format "  %8.1f %s" [lindex $pair 1] [lindex $pair 0]]
    }
    close $channel
    return [list $late_max [expr {$late_max - $late_min}] [expr {$early_max - $early_min}] $late_mean]
}

# ----------------------------------------------------------------------------
# Early taps
# ----------------------------------------------------------------------------
# Latency of a clock pin's active edge. A pin behind an inverter sees the
# falling edge, half a period after the rising one.
proc pin_latency {pin property half_period} {
    set arrival [get_property $pin $property]
    if {$arrival eq "" || $arrival > 1e20} {
        return ""
    }
    return [expr {$arrival >= $half_period ? $arrival - $half_period : $arrival}]
}

# Lead of each clock's early-tapped pins over the mean arrival at its other
# register pins, at the slow corner (late) and at the fast corner (early).
# Returns {clock pins lead_slow lead_fast} for each clock, with the smallest
# lead of its pins.
proc report_early_taps {taps file} {
    set channel [open $file w]
    puts $channel [format "%-6s %-44s %9s %9s %9s %9s" clock pin "slow ps" "lead" "fast ps" "lead"]
    set figures {}
    foreach {clock patterns} $taps {
        set half [expr {[get_property [get_clocks $clock] period] / 2.0}]
        set late {}
        set early {}
        set tapped {}
        foreach pin [all_registers -clock $clock -clock_pins] {
            if {[get_property [get_cells -of_objects $pin] is_macro]} {
                continue
            }
            set name [get_full_name $pin]
            set slow [pin_latency $pin arrival_max_rise $half]
            set fast [pin_latency $pin arrival_min_rise $half]
            if {$slow eq "" || $fast eq ""} {
                continue
            }
            set is_tap 0
            foreach pattern $patterns {
                if {[string match $pattern $name]} {
                    set is_tap 1
                }
            }
            if {$is_tap} {
                lappend tapped [list $name $slow $fast]
            } else {
                lappend late $slow
                lappend early $fast
            }
        }
        if {[llength $tapped] == 0 || [llength $late] == 0} {
            error "clock_report: no early-tapped or no other register pins on $clock"
        }
        set mean_late [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
        set mean_early [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
        puts $channel [format "%-6s %-44s %9.1f %9s %9.1f" $clock "mean of [llength $late] register pins" \
            $mean_late "" $mean_early]
        set lead_slow 1e30
        set lead_fast 1e30
        foreach entry [lsort -index 0 -dictionary $tapped] {
            lassign $entry name slow fast
            puts $channel [format "%-6s %-44s %9.1f %9.1f %9.1f %9.1f" $clock $name $slow \
                [expr {$mean_late - $slow}] $fast [expr {$mean_early - $fast}]]
            set lead_slow [expr {min($lead_slow, $mean_late - $slow)}]
            set lead_fast [expr {min($lead_fast, $mean_early - $fast)}]
        }
        lappend figures [list $clock [llength $tapped] $lead_slow $lead_fast]
    }
    close $channel
    return $figures
}

# ----------------------------------------------------------------------------
# Branches and tables
# ----------------------------------------------------------------------------
# Odb name of a pin as the timer prints it
proc iterm_name {iterm} {
    return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Clock pins below a net, through buffers, inverters and clock gates, as
# {name cells} with the count of cells passed on the way
proc sinks_below {net {cells 0}} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set output ""
        if {[string match ICG* $master]} {
            set output [$inst findITerm GCLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
            set output [$inst findITerm Y]
        }
        if {$output eq "" || $output eq "NULL" || [$output getNet] eq "NULL"} {
            lappend sinks [list [iterm_name $iterm] $cells]
        } else {
            lappend sinks {*}[sinks_below [$output getNet] [expr {$cells + 1}]]
        }
    }
    return $sinks
}

# Arrival statistics of every pre-placed clock driver's branch. Returns
# {driver pins cells_min cells_max slow_min slow_max fast_min fast_max}
# for each.
proc report_clock_branches {clock_name pattern file} {
    lassign [clock_arrivals $clock_name {}] late early
    set slow [dict create {*}[concat {*}$late]]
    set fast [dict create {*}[concat {*}$early]]
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set net [[$inst findITerm Y] getNet]
        set slow_times {}
        set fast_times {}
        set depths {}
        foreach sink [sinks_below $net 1] {
            lassign $sink name cells
            if {![dict exists $slow $name]} {
                continue
            }
            lappend slow_times [dict get $slow $name]
            lappend fast_times [dict get $fast $name]
            lappend depths $cells
        }
        if {[llength $slow_times] == 0} {
            error "clock_report: no timed clock pins below [$inst getName]"
        }
        lappend rows [list [$inst getName] [llength $slow_times] \
            [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] \
            [tcl::mathfunc::min {*}$slow_times] [tcl::mathfunc::max {*}$slow_times] \
            [tcl::mathfunc::min {*}$fast_times] [tcl::mathfunc::max {*}$fast_times]]
    }
    set channel [open $file w]
    puts $channel [format "%-28s %6s %7s %17s %17s" driver pins cells "slow ps" "fast ps"]
    foreach row [lsort -index 0 -dictionary $rows] {
        lassign $row name count low high slow_min slow_max fast_min fast_max
        puts $channel [format "%-28s %6d %3d-%-3d %8.1f %8.1f %8.1f %8.1f" $name $count $low $high \
            $slow_min $slow_max $fast_min $fast_max]
    }
    close $channel
    return $rows
}

# Registers whose outputs reach a macro's address pins through logic
proc address_registers {macro} {
    set registers {}
    set seen {}
    set frontier {}
    foreach iterm [$macro getITerms] {
        if {[string match addr_in* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend frontier [$iterm getNet]
        }
    }
    while {[llength $frontier] > 0} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isOutputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {[$inst findITerm CLK] ne "NULL"} {
                    lappend registers $inst
                    continue
                }
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getSigType] ni {POWER GROUND} && [$input getNet] ne "NULL"} {
                        lappend next [$input getNet]
                    }
                }
            }
        }
        set frontier $next
    }
    return $registers
}

# Margin of each table clock over the registers that launch its address:
# the arrival at the macro's clock pin less the latest arrival at those
# registers, at the slow corner. Returns {macro margin launch_pin} for each
# table.
proc report_table_margins {master_name file} {
    set rows {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set name [string map {\\ {}} [$inst getName]]
        set table_arrival [get_property [get_pins $name/clk] arrival_max_rise]
        set latest -1e30
        set latest_name ""
        foreach register [address_registers $inst] {
            set pin [get_pins -quiet [iterm_name [$register findITerm CLK]]]
            if {[llength $pin] != 1} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival < 1e20 && $arrival > $latest} {
                set latest $arrival
                set latest_name [get_full_name $pin]
            }
        }
        if {$table_arrival eq "" || $latest_name eq ""} {
            error "clock_report: no timed clock on $name or on the registers of its address"
        }
        lappend rows [list $name [expr {$table_arrival - $latest}] $latest_name $table_arrival $latest]
    }
    set channel [open $file w]
    puts $channel [format "%-44s %9s %9s %9s  %s" table "clock ps" "launch" margin "latest launch"]
    foreach row [lsort -index 0 -dictionary $rows] {
        lassign $row name margin launch table_arrival latest
        puts $channel [format "%-44s %9.1f %9.1f %9.1f  %s" $name $table_arrival $latest $margin $launch]
    }
    close $channel
    return [lmap row $rows {lrange $row 0 2}]
}
