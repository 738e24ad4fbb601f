# ============================================================================
# eco_edits.tcl : table clocks refitted, then repair on extracted wires
# ============================================================================

# Sourced by the repair round on the routed database, with the extracted
# wires read and global routing opened incrementally. The tables' clocks
# were fitted at the clock tree stage on placement estimates. Routing moves
# them and their address registers by a few ps, and at 1.0 GHz the first
# layout left five tables up to 5.7 ps ahead of their latest address
# register at SS. Each table behind the aim is refitted here on extracted
# wires: its tap and the pad behind it take the slowest pair of cells, no
# wider than the ones in place, that leaves it at least the aim late but no
# later, and a table that no pair brings there takes one more pad.
source scripts/clock_report.tcl

# Lateness of a table's clock over its latest address register, which the
# table's own tap and pads do not move
proc table_margin {table launch} {
    return [expr {[get_property [get_pins $table/clk] arrival_max_rise] - [get_property [get_pins $launch] arrival_max_rise]}]
}

# The one buffer that a cell's output drives, or ""
proc single_load {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        return [lindex $loads 0]
    }
    return ""
}

proc narrower_steps {inst steps} {
    set width [[$inst getMaster] getWidth]
    set fitting {}
    foreach step $steps {
        if {[[[ord::get_db] findMaster $step] getWidth] <= $width} {
            lappend fitting $step
        }
    }
    return $fitting
}

proc swap_cell {inst master} {
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $master
    $inst setDoNotTouch 1
}

# Slowest useful pair: least margin at or over the aim, else the latest
proc fit_table {table launch tap pad} {
    global clock_tap_steps clock_pad_steps table_aim
    set tap_steps [narrower_steps $tap $clock_tap_steps]
    set pad_steps [narrower_steps $pad $clock_pad_steps]
    set best {}
    set best_score 1e30
    foreach tap_master $tap_steps {
        swap_cell $tap $tap_master
        foreach pad_master $pad_steps {
            swap_cell $pad $pad_master
            set margin [table_margin $table $launch]
            set score [expr {$margin >= $table_aim ? $margin : 1e6 - $margin}]
            if {$score < $best_score} {
                set best_score $score
                set best [list $tap_master $pad_master $margin]
            }
        }
    }
    lassign $best tap_master pad_master margin
    swap_cell $tap $tap_master
    swap_cell $pad $pad_master
    return $margin
}

set table_aim 4.0
set block [ord::get_db_block]
foreach row [report_table_margins $macro_master $reports_dir/11_eco.tables_before.rpt] {
    lassign $row table margin launch
    if {$margin >= $table_aim} {
        continue
    }
    regexp {lane[^0-9]*([0-9]+).*table_?([ab])} $table -> lane letter
    set tap [$block findInst clock_tap_table$lane$letter]
    set pad [single_load $tap]
    if {$tap eq "NULL" || $pad eq ""} {
        error "eco: no tap and pad found ahead of $table"
    }
    set refitted [fit_table $table $launch $tap $pad]
    if {$refitted < $table_aim} {
        lassign [$tap getLocation] x y
        set name clock_pad_table$lane${letter}_eco
        $tap setDoNotTouch 0
        set pad [insert_buffer -buffer_cell $clock_pad_buf -net [[[$tap findITerm Y] getNet] getName] \
            -buffer_name $name -net_name ${name}_net -location [list [expr {double($x) / [$block getDbUnitsPerMicron]}] \
            [expr {double($y) / [$block getDbUnitsPerMicron]}]]]
        $tap setDoNotTouch 1
        set pad [$block findInst [get_full_name $pad]]
        $pad setDoNotTouch 1
        set refitted [fit_table $table $launch $tap $pad]
    }
    report_table_margins $macro_master $reports_dir/11_eco.tables.rpt
    puts [format "eco: table %s%s %+.1f ps from its address registers, now %+.1f ps (tap %s, pad %s)" \
        $lane $letter $margin $refitted [[$tap getMaster] getName] [[$pad getMaster] getName]]
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_util_pct
repair_timing -hold -hold_margin 0 -max_utilization $max_util_pct
