# ============================================================================
# scan_stitch.tcl : sixteen scan chains in placement order
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source scripts/design_query.tcl
source scripts/scan.tcl

load_stage 4_global_place
stage_hook scan_stitch

# Clock branches: the west band and one column per lane
set block [ord::get_db_block]
set tables [find_tables $block $macro_master]
set dbu [$block getDbUnitsPerMicron]
set branch_edges {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set box [[dict get $tables $lane a] getBBox]
    lappend branch_edges [expr {[$box xMin] / double($dbu)}]
}
set latch_y [expr {[$box yMin] / double($dbu) - $macro_halo - 1.0}]

set die_width [expr {[[$block getDieArea] dx] / double($dbu)}]
set stripe_width [expr {$die_width / ($scan_chains * 4)}]
set summary [stitch_scan_chains $block $scan_chains $lockup_master $scan_clock_port \
    $branch_edges $stripe_width $latch_y]
foreach entry $summary {
    puts [format "scan: chain %2d  %4d registers  %2d lockups" {*}$entry]
}
global_connect

if {[write_scan_chains $block $scan_chains $reports_dir/scan_chains.txt] > 0} {
    error "scan: a chain does not reach its scan_out"
}

save_stage 5_scan_stitch
