# ============================================================================
# scan_enable_delay.tcl : scan_en delay at SS to every pin it reaches
# ============================================================================

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow config.tcl]
source [file join $script_dir design_query.tcl]

# A quarter of the 100 MHz shift period, in ps
set delay_limit   2500.0
set table_gate    eco_table_quiet_*
set printed_pins  20

proc give_up {message} {
    puts "scan enable report: cannot run: $message"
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
set def_file     [setting NL_DEF]
set spef_file    [setting NL_SPEF]
set sdc          [setting NL_SDC constraints/sfu_shift.sdc]
set work_dir     [setting NL_WORK]
set gated_count  [setting NL_GATED_TABLES 0]
if {![string is integer -strict $gated_count] || $gated_count < 0 || $gated_count > 2 * $lane_count} {
    give_up "NL_GATED_TABLES is $gated_count, not a count of tables"
}
# The test ECO's table gates go by name, and those that synthesis builds
# from the RTL are traced from the tables
set gate_mode    [setting NL_TABLE_GATES named]
if {$gate_mode ni {named traced}} {
    give_up "NL_TABLE_GATES is $gate_mode, not named or traced"
}
foreach file [list $def_file $spef_file $sdc] {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}
file mkdir $work_dir

if {[catch {
    read_lef $tech_lef
    foreach lef $cell_lefs {
        read_lef $lef
    }
    read_lef $macro_lef
    foreach lib [corner_libs slow] {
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
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    give_up "no net on port scan_en in $def_file"
}

# The shift mode's driving cell, loads and derates, with scan_en free and
# timed from zero
if {[catch {read_sdc $sdc} message]} {
    give_up "reading $sdc: $message"
}
unset_case_analysis [get_ports scan_en]
set_input_delay 0 -clock clk [get_ports scan_en]

if {[catch {read_spef $spef_file} message]} {
    give_up "reading $spef_file: $message"
}

# A test case alters the layout or its timing here
if {[info exists ::env(NL_CASE)] && $::env(NL_CASE) ne ""} {
    if {[catch {source $::env(NL_CASE)} message]} {
        give_up "test case $::env(NL_CASE): $message"
    }
}

# ----------------------------------------------------------------------------
# Pins that scan_en reaches
# ----------------------------------------------------------------------------
# Through buffers and inverters to the first other input pin. The drivers
# of the tree's nets are kept for the parasitics check below.
proc reached_pins {net} {
    set pins {}
    set nets [list $net]
    set buffers 0
    set drivers [list scan_en]
    while {[llength $nets] > 0} {
        set net [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|HB\dx|INV|CKINV)} $master] && [[$iterm getMTerm] getName] eq "A"} {
                incr buffers
                lappend drivers "[$inst getName]/Y"
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend nets $output
                }
                continue
            }
            lappend pins $iterm
        }
    }
    return [list $buffers $pins $drivers]
}

# Cells that the tree reaches within a few cells ahead of a table's ce_in,
# by the table they gate, as in 3b
proc traced_gates {block reached} {
    global macro_master
    set gates [dict create]
    if {[catch {find_tables $block $macro_master} tables]} {
        give_up $tables
    }
    dict for {lane pair} $tables {
        dict for {table macro} $pair {
            set nets [list [[$macro findITerm ce_in] getNet]]
            for {set depth 0} {$depth < 4} {incr depth} {
                set ahead {}
                foreach net $nets {
                    if {$net eq "NULL"} {
                        continue
                    }
                    foreach iterm [$net getITerms] {
                        set driver [$iterm getInst]
                        if {![$iterm isOutputSignal] || [regexp {^(SDF|DFF|DLL|DHL|ICG|fakeram)} [[$driver getMaster] getName]]} {
                            continue
                        }
                        foreach input [$driver getITerms] {
                            if {![$input isInputSignal] || [$input getNet] eq "NULL"} {
                                continue
                            }
                            if {[dict exists $reached "[$driver getName]/[[$input getMTerm] getName]"]} {
                                dict set gates [$driver getName] $lane$table
                            } else {
                                lappend ahead [$input getNet]
                            }
                        }
                    }
                }
                set nets $ahead
            }
        }
    }
    return $gates
}

proc pin_kind {inst master pin} {
    global table_gate gate_mode traced
    if {$gate_mode eq "traced" ? [dict exists $traced [$inst getName]] : [string match $table_gate [$inst getName]]} {
        return "table gate"
    }
    if {[string match SDFH* $master] && $pin eq "SE"} {
        return "flop SE"
    }
    if {[string match ICG* $master] && $pin eq "SE"} {
        return "clock gate SE"
    }
    return "other"
}

# Arrivals are read from the timing graph, which a first timing run builds
sta::worst_slack_cmd max
lassign [reached_pins [$port getNet]] buffer_count iterms tree_drivers
if {[llength $iterms] == 0} {
    give_up "scan_en reaches no pin in $def_file"
}

# A SPEF of another layout leaves nets of the tree without wires, which
# would make the delays look short
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
foreach line [split $annotation "\n"] {
    set name [string trim $line]
    if {$name in $tree_drivers} {
        lappend unannotated $name
    }
}
if {[llength $unannotated] > 0} {
    give_up "$spef_file has no parasitics for [llength $unannotated] nets of the scan_en tree, first the one\
        driven by [lindex $unannotated 0]"
}

set reached [dict create]
foreach iterm $iterms {
    dict set reached "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" 1
}
set traced [dict create]
if {$gate_mode eq "traced"} {
    set traced [traced_gates $block $reached]
}

set rows {}
set kinds [dict create]
set gates {}
foreach iterm $iterms {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin_name [[$iterm getMTerm] getName]
    set full_name "[$inst getName]/$pin_name"
    set pin [get_pins -quiet [get_full_name [get_cells [$inst getName]]]/$pin_name]
    if {[llength $pin] != 1} {
        give_up "the timer has no pin $full_name"
    }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    foreach value [list $rise $fall] {
        if {![string is double -strict $value] || abs($value) > 1e20} {
            give_up "no arrival from scan_en at $full_name"
        }
    }
    set kind [pin_kind $inst $master $pin_name]
    dict incr kinds $kind
    if {$kind eq "table gate"} {
        lappend gates [$inst getName]
    }
    lappend rows [list $full_name [regsub {_ASAP7_75t_.*$} $master {}] $kind [expr {max($rise, $fall)}] $rise $fall]
}
set rows [lsort -real -decreasing -index 3 $rows]
set gates [lsort -unique $gates]

# A named gate gives its lane and table, as in eco_table_quiet_3b
set gated_tables {}
foreach gate $gates {
    if {$gate_mode eq "traced"} {
        lappend gated_tables [dict get $traced $gate]
    } elseif {[regexp {^eco_table_quiet_([0-9]+[ab])} $gate -> table]} {
        lappend gated_tables $table
    }
}
set gated_tables [lsort -unique $gated_tables]
set ungated {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    foreach table {a b} {
        if {"$lane$table" ni $gated_tables} {
            lappend ungated $lane$table
        }
    }
}

# Scan flops and clock gates whose scan enable lies outside the tree
set unreached {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDFH|ICG)} $master] && ![dict exists $reached "[$inst getName]/SE"]} {
        lappend unreached [$inst getName]
    }
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set report_file $work_dir/scan_enable_SS.rpt
set handle [open $report_file w]
puts $handle "# scan_en delay at SS from the port to every pin it reaches, worst first, in ps"
puts $handle [format "%-70s  %-14s  %-13s  %8s  %8s  %8s" pin cell kind worst rise fall]
foreach row $rows {
    lassign $row name cell kind worst rise fall
    puts $handle [format "%-70s  %-14s  %-13s  %8.1f  %8.1f  %8.1f" $name $cell $kind $worst $rise $fall]
}
close $handle

puts [format "%-70s  %-14s  %-13s  %8s" pin cell kind "delay ps"]
foreach row [lrange $rows 0 [expr {$printed_pins - 1}]] {
    lassign $row name cell kind worst
    puts [format "%-70s  %-14s  %-13s  %8.1f" $name $cell $kind $worst]
}
foreach row [lrange $rows $printed_pins end] {
    lassign $row name cell kind worst
    if {$kind eq "table gate"} {
        puts [format "%-70s  %-14s  %-13s  %8.1f" $name $cell $kind $worst]
    }
}

set summary {}
foreach kind [lsort [dict keys $kinds]] {
    lappend summary "[dict get $kinds $kind] $kind"
}
lassign [lindex $rows 0] worst_name _ _ worst_delay
puts "scan enable report: corner slow, parasitics from $spef_file, every pin in $report_file"
puts [format "scan enable report: worst %.1f ps at %s, limit %.1f ps, %d pins (%s) through %d buffers and inverters, %d table gates on %d tables" \
    $worst_delay $worst_name $delay_limit [llength $rows] [join $summary ", "] $buffer_count [llength $gates] \
    [llength $gated_tables]]

set faults {}
set late 0
foreach row $rows {
    if {[lindex $row 3] > $delay_limit} {
        incr late
    }
}
if {$late > 0} {
    lappend faults [format "delay: %d pins over %.1f ps, worst %.1f ps at %s" $late $delay_limit $worst_delay $worst_name]
}
if {[llength $unreached] > 0} {
    lappend faults "unreached: [llength $unreached] scan flops and clock gates with SE off the scan_en tree, first [lindex $unreached 0]"
}
if {$gated_count > 0 && [llength $gated_tables] < $gated_count} {
    lappend faults "table gates: scan_en reaches [llength $gates] [expr {$gate_mode eq "traced" ? "traced" : $table_gate}] gates on [llength $gated_tables]\
        tables, expected $gated_count tables, none on [join $ungated {, }]"
}
foreach fault $faults {
    puts "scan enable report: FAIL $fault"
}
if {[llength $faults] > 0} {
    exit 1
}
puts [format "scan enable report: PASS %d pins within %.1f ps of scan_en at SS" [llength $rows] $delay_limit]
