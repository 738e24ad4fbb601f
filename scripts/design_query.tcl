# ============================================================================
# design_query.tcl : database queries shared by the layout stages
# ============================================================================

# Tables by lane and by table letter, from the hierarchical instance names
proc find_tables {block master_name} {
    set tables [dict create]
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} {
            continue
        }
        set name [$inst getName]
        if {![regexp -nocase {lane[^0-9]*([0-9]+).*table_?([ab])} $name -> lane table]} {
            error "find_tables: cannot tell lane and table of $name"
        }
        set table [string tolower $table]
        if {[dict exists $tables $lane $table]} {
            error "find_tables: two instances for lane $lane table $table"
        }
        dict set tables $lane $table $inst
        incr count
    }
    if {$count == 0} {
        error "find_tables: no instance of $master_name"
    }
    return $tables
}

# The cell that drives a macro's clock pin
proc macro_clock_driver {macro} {
    set net [[$macro findITerm clk] getNet]
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc place_cell_at {inst x y} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
}

proc ports_named {names} {
    set block [ord::get_db_block]
    foreach name $names {
        if {[$block findBTerm $name] eq "NULL"} {
            error "ports_named: no port $name"
        }
    }
    return $names
}

proc ports_matching {patterns} {
    set names {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports] == 0} {
            error "ports_matching: nothing matches $pattern"
        }
        foreach port $ports {
            lappend names [get_full_name $port]
        }
    }
    return $names
}

# Walks back from a clock pin through buffers, inverters and clock gates to
# the port or the first other driver
proc clock_source {iterm} {
    set seen 0
    while {$seen < 64} {
        incr seen
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return [$inst getName]
        }
        set iterm $input
    }
    return ""
}

# The input pin on a clock port's own net at the head of a register's clock
# path, through buffers and inverters: the register's clock pin itself, or
# the first cell between it and the port
proc clock_entry {iterm port} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq $port} {
                return $iterm
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set iterm [$driver findITerm A]
        if {$iterm eq "NULL"} {
            return ""
        }
    }
    return ""
}

# The nearest clock gate (or the port) above a register's clock pin
proc clock_group {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {[string match ICG* [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            return [$inst getName]
        }
        set net [$input getNet]
    }
    return ""
}

# Lane columns from west to east, each a channel and the stacked tables east
# of it: lane -> {left right channel_left channel_right}. The channel is the
# gap between neighbouring columns, and the first column has one as wide.
proc lane_columns {block tables} {
    set dbu [$block getDbUnitsPerMicron]
    set order {}
    dict for {lane pair} $tables {
        set box [[dict get $pair a] getBBox]
        lappend order [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] $lane]
    }
    set order [lsort -real -index 0 $order]
    if {[llength $order] < 2} {
        error "lane_columns: [llength $order] lane columns"
    }
    set channel 1e30
    foreach west [lrange $order 0 end-1] east [lrange $order 1 end] {
        set channel [expr {min($channel, [lindex $east 0] - [lindex $west 1])}]
    }
    set columns [dict create]
    foreach entry $order {
        lassign $entry table_left table_right lane
        set left [expr {$table_left - $channel}]
        dict set columns $lane [list $left $table_right $left $table_left]
    }
    return $columns
}

# The highest row piece that reaches into a channel from the west and ends
# at its east side, below a given height
proc channel_top_row {block left right below} {
    set dbu [$block getDbUnitsPerMicron]
    set best ""
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMax] <= $left * $dbu || [$box xMax] > $right * $dbu || [$box yMax] > $below * $dbu} {
            continue
        }
        if {$best eq "" || [$box yMin] > [[$best getBBox] yMin]} {
            set best $row
        }
    }
    if {$best eq ""} {
        error "channel_top_row: no row between x $left and $right"
    }
    return $best
}

# Bump centres: a grid at the given pitch whose first bump stands half a
# pitch in from the lower left corner of the core, over the whole core
proc bump_array {block pitch} {
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set result {}
    foreach {low high} [list [$core xMin] [$core xMax] [$core yMin] [$core yMax]] {
        set centres {}
        for {set centre [expr {$low / double($dbu) + $pitch / 2.0}]} {$centre <= $high / double($dbu)} \
            {set centre [expr {$centre + $pitch}]} {
            lappend centres $centre
        }
        lappend result $centres
    }
    return $result
}

# VDD and VSS alternate over the array
proc bump_net {column row} {
    return [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
}

# Feed points on each bump's own M9 strap, three along the pad, for the
# drop analysis (.vsrc) and for the sign-off configuration (TOML)
proc write_bump_sources {block xs ys pad width spacing volts folder} {
    set half_pair [expr {($width + $spacing) / 2.0}]
    set step [expr {$pad / 2.0 - $width}]
    set table [open $folder/bumps.txt w]
    set toml  [open $folder/power_sources.toml w]
    set vsrc(VDD) [open $folder/VDD.vsrc w]
    set vsrc(VSS) [open $folder/VSS.vsrc w]
    set points(VDD) {}
    set points(VSS) {}
    puts $table [format "%-6s %-4s %9s %9s" column row x y]
    for {set column 0} {$column < [llength $xs]} {incr column} {
        for {set row 0} {$row < [llength $ys]} {incr row} {
            set x [lindex $xs $column]
            set y [lindex $ys $row]
            set net [bump_net $column $row]
            puts $table [format "%-6d %-4d %9.3f %9.3f %s" $column $row $x $y $net]
            set strap_x [expr {$net eq "VDD" ? $x - $half_pair : $x + $half_pair}]
            foreach offset [list [expr {-$step}] 0 $step] {
                set point_y [expr {$y + $offset}]
                puts $vsrc($net) [format "%.3f, %.3f, %.3f, %.3f" $strap_x $point_y $width \
                    [expr {$net eq "VDD" ? $volts : 0.0}]]
                lappend points($net) [format {["M9", %.3f, %.3f]} $strap_x $point_y]
            }
        }
    }
    foreach net {VDD VSS} {
        puts $toml "sources.$net = \[[join $points($net) {, }]\]"
        close $vsrc($net)
    }
    close $table
    close $toml
}

# The register that drives an output port, through buffers
proc output_register {block port} {
    set net [[$block findBTerm $port] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        if {[$driver findITerm CLK] ne "NULL"} {
            return $driver
        }
        set input [$driver findITerm A]
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}
