# ============================================================================
# check_clock.tcl : clk insertion, skew and table margins at one corner
# ============================================================================

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow config.tcl]
source [file join $script_dir clock_report.tcl]

set insertion_limit 350.0
set skew_limit      80.0
set port_target     25.0
set table_limit     0.0

proc give_up {message} {
    puts "clock check: cannot run: $message"
    exit 2
}

proc setting {name {default ""}} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    if {$default eq ""} {
        give_up "$name is not set"
    }
    return $default
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set def_file    [setting NL_DEF]
set corner      [setting NL_CORNER]
set parasitics  [setting NL_PARASITICS]
set sdc         [setting NL_SDC constraints/sfu_func.sdc]
set work_dir    [setting NL_WORK]
if {$corner ni {slow fast}} {
    give_up "unknown corner $corner"
}
if {$parasitics ni {spef extract estimate}} {
    give_up "unknown parasitics source $parasitics"
}
if {![file readable $def_file]} {
    give_up "cannot read $def_file"
}
file mkdir $work_dir

if {[catch {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef
    foreach lib [corner_libs $corner] {
        read_liberty $lib
    }
    read_def $def_file
} message]} {
    give_up "reading the layout: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    give_up "no design in $def_file"
}
if {[catch {read_sdc $sdc} message]} {
    give_up "reading $sdc: $message"
}
set_propagated_clock [all_clocks]

# A test case alters the layout or its timing here
if {[info exists ::env(NL_CASE)] && $::env(NL_CASE) ne ""} {
    if {[catch {source $::env(NL_CASE)} message]} {
        give_up "test case $::env(NL_CASE): $message"
    }
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
switch $parasitics {
    spef {
        set spef_file [setting NL_SPEF]
        if {![file readable $spef_file]} {
            give_up "cannot read $spef_file"
        }
        if {[catch {read_spef $spef_file} message]} {
            give_up "reading $spef_file: $message"
        }
        set source "parasitics from $spef_file"
    }
    extract {
        set routed 0
        foreach net [$block getNets] {
            if {[$net getWire] ne "NULL"} {
                set routed 1
                break
            }
        }
        if {!$routed} {
            give_up "$def_file has no routed wires to extract"
        }
        set spef_file $work_dir/sfu_$corner.spef
        if {[catch {
            define_process_corner -ext_model_index 0 X
            extract_parasitics -ext_model_file $rcx_rules
            write_spef $spef_file
            read_spef $spef_file
        } message]} {
            give_up "extraction: $message"
        }
        set source "parasitics extracted with [file tail $rcx_rules]"
    }
    estimate {
        source $platform_dir/setRC.tcl
        # The platform prices clock wires at 51 ohm/um, far above the M5
        # that the trees are built for, as the layout stages do
        set_wire_rc -clock -layer $clock_wire_layer
        estimate_parasitics -placement
        set source "parasitics estimated from placement, for development only"
    }
}

# ----------------------------------------------------------------------------
# Clock pins of registers and macros
# ----------------------------------------------------------------------------
# Flip-flops and macros only. The lockup latches are left out: the one
# before each scan_out is clocked from an early tap on purpose, and they are
# listed apart.
set sinks [all_registers -clock clk -edge_triggered -clock_pins]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set pin [get_pins -quiet "[get_full_name [get_cells [$inst getName]]]/clk"]
        if {[llength $pin] == 0} {
            give_up "no clk pin on macro [$inst getName]"
        }
        lappend sinks {*}$pin
    }
}
set sinks [lsort -unique $sinks]

set arrivals {}
set missing {}
set macro_count 0
foreach pin $sinks {
    set name [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || [string is double -strict $arrival] == 0 || $arrival > 1e20} {
        lappend missing $name
        continue
    }
    if {[string match */clk $name]} {
        incr macro_count
    }
    lappend arrivals [list $name $arrival]
}
if {[llength $arrivals] < 100} {
    give_up "only [llength $arrivals] clk sinks with an arrival"
}
if {$macro_count != 2 * $lane_count} {
    give_up "$macro_count macro clock pins timed, expected [expr {2 * $lane_count}]"
}
set arrivals [lsort -real -index 1 $arrivals]

set earliest [lindex $arrivals 0]
set latest   [lindex $arrivals end]
set skew [expr {[lindex $latest 1] - [lindex $earliest 1]}]
set insertion [lindex $latest 1]

# Port registers, and each table against the registers of its address
set port_pins [port_register_pins]
set port_times {}
foreach pair $arrivals {
    if {[lindex $pair 0] in $port_pins} {
        lappend port_times [lindex $pair 1]
    }
}
if {[llength $port_times] == 0} {
    give_up "no port register among the clk sinks"
}
set port_spread [expr {[tcl::mathfunc::max {*}$port_times] - [tcl::mathfunc::min {*}$port_times]}]
if {[catch {report_table_margins $macro_master $work_dir/clock_tables_$corner.rpt} tables]} {
    give_up "table margins: $tables"
}
set tables [lsort -real -index 1 $tables]
lassign [lindex $tables 0] worst_table worst_margin worst_launch

set lockups {}
foreach pin [get_pins -quiet -hierarchical scan_lockup_*/CLK] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne ""} {
        lappend lockups $arrival
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report $work_dir/clock_$corner.rpt
set channel [open $report w]
puts $channel "clock clk, corner $corner, $source"
puts $channel [format "%-10s %-60s %10s" rank pin "arrival ps"]
set count [llength $arrivals]
foreach index [lsort -integer -unique [list 0 1 2 3 4 [expr {$count - 5}] [expr {$count - 4}] \
        [expr {$count - 3}] [expr {$count - 2}] [expr {$count - 1}]]] {
    lassign [lindex $arrivals $index] name arrival
    puts $channel [format "%-10d %-60s %10.1f" $index $name $arrival]
}
close $channel

set failures {}
if {[llength $missing] > 0} {
    lappend failures "[llength $missing] clock pins have no arrival, first [lindex $missing 0]"
}
if {$corner eq "slow" && $insertion > $insertion_limit} {
    lappend failures [format "insertion delay %.1f ps at [lindex $latest 0], limit %.0f ps" $insertion $insertion_limit]
}
if {$skew > $skew_limit} {
    lappend failures [format "skew %.1f ps from [lindex $earliest 0] to [lindex $latest 0], limit %.0f ps" $skew $skew_limit]
}
# The read address has the whole of cycle 3, which binds at SS only
foreach entry $tables {
    lassign $entry table margin launch
    if {$corner eq "slow" && $margin < $table_limit} {
        lappend failures [format "table clock of %s %.1f ps ahead of %s" $table [expr {-$margin}] $launch]
    }
}

puts "clock check: corner $corner, $source"
puts [format "%-28s %8s %8s %8s" figure value limit pins]
puts [format "%-28s %8.1f %8s %8d" "insertion delay (ps)" $insertion [expr {$corner eq "slow" ? $insertion_limit : "-"}] $count]
puts [format "%-28s %8.1f %8s" "earliest arrival (ps)" [lindex $earliest 1] -]
puts [format "%-28s %8.1f %8.0f" "skew (ps)" $skew $skew_limit]
puts [format "%-28s %8d" "macro clock pins" $macro_count]
puts [format "%-28s %8.1f %8s %8d, target %.0f ps" "port register spread (ps)" $port_spread - \
    [llength $port_times] $port_target]
puts [format "%-28s %8.1f %8s %8d, at %s" "least table margin (ps)" $worst_margin \
    [expr {$corner eq "slow" ? $table_limit : "-"}] \
    [llength $tables] $worst_table]
if {[llength $lockups] > 0} {
    set lockups [lsort -real $lockups]
    puts [format "%-28s %8.1f to %.1f ps, %d latches, not limited" "lockup latch arrivals" \
        [lindex $lockups 0] [lindex $lockups end] [llength $lockups]]
}
puts "clock check: earliest [lindex $earliest 0], latest [lindex $latest 0], report $report"
foreach failure $failures {
    puts "clock check: FAIL $corner $failure"
}
if {[llength $failures] > 0} {
    exit 1
}
puts "clock check: PASS $corner"
exit 0
