# ============================================================================
# scan_stitch.tcl : sixteen chains with the spare flops, in placement order
# ============================================================================

source [file join [file dirname [info script]] .. session.tcl]
source scripts/design_query.tcl
source scripts/scan.tcl

load_stage 4_spares
stage_hook scan_stitch

# Release 1.0's branches and scan_out lockup spots. The spare flops are
# scan registers on the clk port net, so the stitch takes them in
# placement order with the design's registers, data input on their tie.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set columns [lane_columns $block [find_tables $block $macro_master]]
set core_top [expr {[[$block getCoreArea] yMax] / double($dbu)}]
set branch_edges {}
set latch_spots {}
dict for {lane column} $columns {
    lassign $column left right channel_left channel_right
    lappend branch_edges $left
    lappend latch_spots [list [expr {($channel_left + $channel_right) / 2.0}] [expr {$core_top - 2 * $row_height}]]
}

set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set stripe_width [expr {$die_width / ($scan_chains * 4)}]
set summary [stitch_scan_chains $block $scan_chains $lockup_master $scan_clock_port \
    $branch_edges $stripe_width $latch_spots]
global_connect

# The spare flops are kept from repair from here on, as the spare gates are
foreach inst [$block getInsts] {
    if {[string match spare_*_dff* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Registers, lockups and spare flops of each chain
set spares_on [dict create]
foreach entry [trace_scan_chains $block $scan_chains] {
    lassign $entry chain ended cells
    dict set spares_on $chain 0
    foreach cell $cells {
        if {[string match spare_* [lindex $cell 0]]} {
            dict incr spares_on $chain
        }
    }
}
foreach entry $summary {
    lassign $entry chain registers lockups
    puts [format "scan: chain %2d  %4d registers  %2d spare flops  %2d lockups" $chain $registers \
        [dict get $spares_on $chain] $lockups]
}

if {[write_scan_chains $block $scan_chains $reports_dir/scan_chains.txt] > 0} {
    error "scan: a chain does not reach its scan_out"
}

save_stage 5_scan_stitch
