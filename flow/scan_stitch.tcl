# ============================================================================
# scan_stitch.tcl : sixteen scan chains in placement order
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source scripts/design_query.tcl
source scripts/scan.tcl

load_stage 4_global_place
stage_hook scan_stitch

# Clock branches: the west band and one column per lane. The scan_out
# lockups go to the north end of the channels, next to the pins.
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
foreach entry $summary {
    puts [format "scan: chain %2d  %4d registers  %2d lockups" {*}$entry]
}
global_connect

if {[write_scan_chains $block $scan_chains $reports_dir/scan_chains.txt] > 0} {
    error "scan: a chain does not reach its scan_out"
}

save_stage 5_scan_stitch
