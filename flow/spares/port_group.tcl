# ============================================================================
# port_group.tcl : release 3.1's fit of the port registers' clock group
# ============================================================================
# The plan gives the registers next to the data ports one skew group of 25
# ps at SS. The branch padding balances each branch by the mean of all its
# registers, so the port registers of one branch can stand at its ends: in
# release 3.1 the intake's gated trees in the west band came last and the
# lanes' operand registers first. After the tree and its padding, and ahead
# of repair, the buffers and clock gates next to the group's two ends are
# sized one step at a time: the cell that drives the latest port register,
# or one of the two above it, one step stronger, and one that drives the
# earliest one step weaker. A step is kept where it narrows the group and
# widens neither the skew over every register and table nor takes a table's
# clock closer to its address registers than the padding's margin. Cells
# that the trunk, taps and pads hold are not touched, nor the tables' gates.

# Size ladders, weakest first; a cell keeps its threshold voltage
set port_group_ladders {
    {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f}
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
set port_group_rounds 60
# A step must narrow the group by this much, in ps
set port_group_gain   0.05

# Register and table clock pins of clk, and the port registers' among them
proc port_group_pins {} {
    set pins {}
    foreach pin [all_registers -clock $::scan_clock_port -edge_triggered -clock_pins] {
        lappend pins $pin
    }
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $::macro_master} {
            lappend pins [get_pins "[string map {\\ {}} [$inst getName]]/clk"]
        }
    }
    set names [port_register_pins]
    set ports {}
    foreach pin $pins {
        if {[get_full_name $pin] in $names} {
            lappend ports $pin
        }
    }
    if {[llength $ports] == 0} {
        error "port group: no port register among the clk sinks"
    }
    return [list $pins $ports]
}

# {spread skew earliest_pin latest_pin} at SS, late arrivals
proc port_group_figures {pins ports} {
    set low 1e30
    set high -1e30
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        set low [expr {min($low, $arrival)}]
        set high [expr {max($high, $arrival)}]
    }
    set port_low 1e30
    set port_high -1e30
    foreach pin $ports {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival < $port_low} {
            set port_low $arrival
            set early $pin
        }
        if {$arrival > $port_high} {
            set port_high $arrival
            set late $pin
        }
    }
    return [list [expr {$port_high - $port_low}] [expr {$high - $low}] $early $late]
}

# Each table's margin over its address registers, by table
proc port_group_table_margins {} {
    set margins [dict create]
    foreach row [report_table_margins $::macro_master $::reports_dir/7_cts.port_group_tables.rpt] {
        dict set margins [lindex $row 0] [lindex $row 1]
    }
    return $margins
}

# A step may take no table's margin below the padding's margin, or below
# the margin that the table had before the fit where it was less
proc port_group_tables_ok {before} {
    dict for {table margin} [port_group_table_margins] {
        if {$margin < min([dict get $before $table], $::clock_table_margin) - 0.05} {
            return 0
        }
    }
    return 1
}

# The clock cell that drives a register's clock pin, and the two above it,
# where they may be sized
proc port_group_drivers {pin} {
    set block [ord::get_db_block]
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    set net [[$inst findITerm CLK] getNet]
    set drivers {}
    for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || [$driver isDoNotTouch] || [string match clock_* [$driver getName]]} {
            break
        }
        lappend drivers $driver
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set net [[$driver findITerm $input] getNet]
    }
    return $drivers
}

# The next master one step stronger (+1) or weaker (-1), or ""
proc port_group_step {inst direction} {
    if {![regexp {^(.*)(_ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> base flavour]} {
        return ""
    }
    foreach ladder $::port_group_ladders {
        set index [lsearch -exact $ladder $base]
        if {$index >= 0} {
            set next [expr {$index + $direction}]
            if {$next < 0 || $next >= [llength $ladder]} {
                return ""
            }
            set master [lindex $ladder $next]$flavour
            if {[[ord::get_db] findMaster $master] eq "NULL"} {
                return ""
            }
            return $master
        }
    }
    return ""
}

proc fit_port_group {} {
    global port_group_rounds port_group_gain
    estimate_parasitics -placement
    lassign [port_group_pins] pins ports
    lassign [port_group_figures $pins $ports] spread skew early late
    set skew_bound $skew
    set tables_before [port_group_table_margins]
    puts [format "port group: %d port registers of %d pins, spread %.1f ps, skew %.1f ps" \
        [llength $ports] [llength $pins] $spread $skew]
    set banned {}
    set steps 0
    for {set round 0} {$round < $port_group_rounds} {incr round} {
        set options {}
        foreach driver [port_group_drivers $late] {
            lappend options [list $driver 1]
        }
        foreach driver [port_group_drivers $early] {
            lappend options [list $driver -1]
        }
        set best ""
        foreach option $options {
            lassign $option inst direction
            set next [port_group_step $inst $direction]
            if {$next eq "" || "[$inst getName] $next" in $banned} {
                continue
            }
            set old [[$inst getMaster] getName]
            $inst swapMaster [[ord::get_db] findMaster $next]
            lassign [port_group_figures $pins $ports] new_spread new_skew
            $inst swapMaster [[ord::get_db] findMaster $old]
            if {[info exists ::port_group_verbose]} {
                puts [format "port group:   try %s %s to %s: spread %.2f skew %.2f" [$inst getName] $old $next $new_spread $new_skew]
            }
            if {$new_spread < $spread - $port_group_gain && $new_skew <= $skew_bound + 0.05 && \
                    ($best eq "" || $new_spread < [lindex $best 2])} {
                set best [list $inst $next $new_spread $old]
            }
        }
        if {$best eq ""} {
            break
        }
        lassign $best inst next new_spread old
        $inst swapMaster [[ord::get_db] findMaster $next]
        if {![port_group_tables_ok $tables_before]} {
            $inst swapMaster [[ord::get_db] findMaster $old]
            lappend banned "[$inst getName] $next"
            continue
        }
        incr steps
        lassign [port_group_figures $pins $ports] spread skew early late
        puts [format "port group: round %d, %s %s to %s, spread %.1f ps, skew %.1f ps" \
            $round [$inst getName] $old $next $spread $skew]
    }
    puts [format "port group: %d steps, spread %.1f ps, skew %.1f ps" $steps $spread $skew]
}
