# ============================================================================
# check_clock.tcl : clk tree, table clocks and trunk at one corner
# ============================================================================

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow config.tcl]
source [file join $script_dir clock_report.tcl]
source [file join $script_dir design_query.tcl]

set insertion_limit  350.0
set skew_limit       80.0
set table_limit      0.0
set table_slew_limit 60.0

# Plan targets. A branch whose cells are of more than one threshold voltage
# must meet them at every corner, since such cells track each other poorly.
set insertion_target 320.0
set skew_target      60.0
set port_target      25.0

# Trunk nets, held to the trunk layers apart from the ways into their pins.
# A wire below them must lie within a pin cell's outline grown by this much.
set trunk_nets {clock_trunk_feed_net clock_trunk_net clock_early_trunk_net clock_early_repeater_net}
set pin_reach  1.0

dict set corner_code typical TT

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
if {$corner ni {slow typical fast}} {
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
# Table clock edges
# ----------------------------------------------------------------------------
set table_slews {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set pin [get_pins "[get_full_name [get_cells [$inst getName]]]/clk"]
    set rise [get_property $pin slew_max_rise]
    set fall [get_property $pin slew_max_fall]
    set driver [macro_clock_driver $inst]
    if {$rise eq "" || $fall eq "" || $driver eq ""} {
        give_up "no clock edge or no driver at [get_full_name $pin]"
    }
    lappend table_slews [list [get_full_name $pin] [expr {max($rise, $fall)}] [[$driver getMaster] getName]]
}
set table_slews [lsort -real -decreasing -index 1 $table_slews]

# ----------------------------------------------------------------------------
# Clock cells and branches
# ----------------------------------------------------------------------------
proc threshold {master} {
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour]} {
        return ""
    }
    return [dict get {SL SLVT L LVT R RVT} $flavour]
}

# Buffers, inverters and clock gates that a clock net feeds, down to the
# sinks
proc clock_cells_below {net} {
    set cells {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set input [[$iterm getMTerm] getName]
        if {[string match ICG* $master] && $input eq "CLK"} {
            set output [$inst findITerm GCLK]
        } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master] && $input eq "A"} {
            set output [$inst findITerm Y]
        } else {
            continue
        }
        lappend cells $inst
        if {[$output getNet] ne "NULL"} {
            lappend cells {*}[clock_cells_below [$output getNet]]
        }
    }
    return $cells
}

# Threshold voltages of a list of cells, as a dict of counts
proc thresholds {cells} {
    set counts [dict create]
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        set flavour [threshold $master]
        if {$flavour eq ""} {
            give_up "clock cell [$inst getName] is $master, of no known threshold voltage"
        }
        dict incr counts $flavour
    }
    return $counts
}

set tree_cells {}
foreach port {clk tck} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        give_up "no net on port $port"
    }
    set cells [clock_cells_below [$bterm getNet]]
    if {[llength $cells] == 0} {
        give_up "no clock cell on $port"
    }
    set masters [dict create]
    foreach inst $cells {
        set master [[$inst getMaster] getName]
        dict lappend masters [threshold $master] [regsub {_ASAP7_75t_.*$} $master {}]
    }
    dict for {flavour counts} [thresholds $cells] {
        set kinds {}
        foreach kind [lsort -unique [dict get $masters $flavour]] {
            lappend kinds "$kind [llength [lsearch -all -exact [dict get $masters $flavour] $kind]]"
        }
        lappend tree_cells [list $port $flavour $counts [join $kinds ", "]]
    }
}

set arrival_of [dict create {*}[concat {*}$arrivals]]
set branches {}
foreach inst [$block getInsts] {
    if {![string match clock_tap_* [$inst getName]]} {
        continue
    }
    set times {}
    foreach sink [sinks_below [[$inst findITerm Y] getNet]] {
        set name [lindex $sink 0]
        if {[dict exists $arrival_of $name]} {
            lappend times [dict get $arrival_of $name]
        }
    }
    if {[llength $times] == 0} {
        give_up "no timed clock pin below [$inst getName]"
    }
    set cells [concat [list $inst] [clock_cells_below [[$inst findITerm Y] getNet]]]
    lappend branches [list [string map {clock_tap_ {}} [$inst getName]] [llength $times] \
        [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
        [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [lsort [dict keys [thresholds $cells]]]]
}
if {[llength $branches] == 0} {
    give_up "no clock_tap_* branch in $def_file"
}
set branches [lsort -dictionary -index 0 $branches]
set mixed {}
foreach branch $branches {
    if {[llength [lindex $branch 5]] > 1} {
        lappend mixed $branch
    }
}

# ----------------------------------------------------------------------------
# Trunk layers
# ----------------------------------------------------------------------------
# Wire segments of a routed net by layer, as {layer x1 y1 x2 y2}
proc wire_segments {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set layer ""
    set previous ""
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$step in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set layer [[$decoder getLayer] getName]
            set previous ""
        } elseif {$step in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA]} {
            set layer [[$decoder getLayer] getName]
        } elseif {$step in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {$previous ne "" && $point ne $previous} {
                lappend segments [list $layer {*}$previous {*}$point]
            }
            set previous $point
        }
    }
    return $segments
}

set tech [ord::get_db_tech]
lassign [split $trunk_layers -] low high
if {[$tech findLayer $low] eq "NULL" || [$tech findLayer $high] eq "NULL"} {
    give_up "unknown trunk layers $trunk_layers"
}
set low [[$tech findLayer $low] getRoutingLevel]
set high [[$tech findLayer $high] getRoutingLevel]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {round($pin_reach * $dbu)}]
set trunk_rows {}
set trunk_faults {}
foreach name $trunk_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        give_up "no trunk net $name in $def_file"
    }
    if {[$net getWire] eq "NULL"} {
        give_up "trunk net $name is not routed in $def_file"
    }
    set boxes {}
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        lappend boxes [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
            [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
    }
    set held 0
    set access 0
    set stray 0
    foreach segment [wire_segments [$net getWire]] {
        lassign $segment layer x1 y1 x2 y2
        set length [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        set level [[$tech findLayer $layer] getRoutingLevel]
        if {$level >= $low && $level <= $high} {
            incr held $length
            continue
        }
        set near 0
        foreach box $boxes {
            lassign $box left bottom right top
            if {min($x1, $x2) >= $left && max($x1, $x2) <= $right && min($y1, $y2) >= $bottom && max($y1, $y2) <= $top} {
                set near 1
                break
            }
        }
        if {$near} {
            incr access $length
        } else {
            incr stray $length
            lappend trunk_faults [format "%s has %.2f um of %s at (%.2f %.2f) off the trunk layers %s" $name \
                [expr {$length / double($dbu)}] $layer [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $trunk_layers]
        }
    }
    if {$held == 0} {
        lappend trunk_faults "$name has no wire on $trunk_layers"
    }
    lappend trunk_rows [list $name [expr {$held / double($dbu)}] [expr {$access / double($dbu)}] [expr {$stray / double($dbu)}]]
}

# ----------------------------------------------------------------------------
# Plan targets
# ----------------------------------------------------------------------------
set missed {}
if {$corner eq "slow" && $insertion > $insertion_target} {
    lappend missed [format "insertion %.1f ps over %.0f ps" $insertion $insertion_target]
}
if {$skew > $skew_target} {
    lappend missed [format "skew %.1f ps over %.0f ps" $skew $skew_target]
}
if {$port_spread > $port_target} {
    lappend missed [format "port register spread %.1f ps over %.0f ps" $port_spread $port_target]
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
foreach entry $table_slews {
    lassign $entry pin slew driver
    if {$corner eq "typical" && $slew > $table_slew_limit} {
        lappend failures [format "table clock slew %.1f ps at %s from %s, limit %.0f ps" $slew $pin $driver $table_slew_limit]
    }
}
foreach fault $trunk_faults {
    lappend failures "trunk $fault"
}
foreach branch $mixed {
    foreach target $missed {
        lappend failures "branch [lindex $branch 0] mixes [join [lindex $branch 5] " and "] and misses the plan: $target"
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
puts [format "%-28s %8.1f %8s %8d, at %s from %s" "worst table clock slew (ps)" [lindex $table_slews 0 1] \
    [expr {$corner eq "typical" ? $table_slew_limit : "-"}] [llength $table_slews] \
    [lindex $table_slews 0 0] [lindex $table_slews 0 2]]
puts [format "%-28s %8.1f %8s" "least table clock slew (ps)" [lindex $table_slews end 1] -]
puts ""
puts [format "%-14s %6s %9s %9s %9s  %s" branch pins "mean ps" "min ps" "max ps" "threshold voltages"]
foreach branch $branches {
    lassign $branch name count mean low high flavours
    puts [format "%-14s %6d %9.1f %9.1f %9.1f  %s" $name $count $mean $low $high [join $flavours ", "]]
}
puts ""
puts [format "%-6s %-6s %6s  %s" clock vt cells kinds]
foreach row $tree_cells {
    puts [format "%-6s %-6s %6d  %s" {*}$row]
}
puts ""
puts [format "%-26s %9s %9s %9s" "trunk net" "$trunk_layers um" "pin um" "other um"]
foreach row $trunk_rows {
    puts [format "%-26s %9.2f %9.2f %9.2f" {*}$row]
}
puts ""
if {[llength $missed] == 0} {
    puts "clock check: plan targets met at $corner"
} else {
    puts "clock check: plan targets missed at $corner, [llength $mixed] mixed branches: [join $missed {; }]"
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
