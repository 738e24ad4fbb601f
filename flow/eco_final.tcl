# ============================================================================
# eco_final.tcl : extraction, repair by added cells, release 1.1 views
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] eco_config.tcl]
source scripts/design_query.tcl
source scripts/scan.tcl
source scripts/clock_report.tcl
source scripts/eco_sites.tcl

load_stage 13_eco_route 1
stage_hook eco_final
set block [ord::get_db_block]

# Every sign-off mode holds scan_en by case analysis, so no mode times a path
# from it; the layout's constraints leave it free only so that the chains
# were built and repaired with the rest. Its paths through the new gates
# are judged by the own report of the scan_en delay, not here.
proc hold_scan_en_apart {} {
    set_false_path -from [get_ports scan_en]
}

extract_parasitics -ext_model_file $rcx_rules
write_spef $reports_dir/14_eco_start.spef
read_extracted $reports_dir/14_eco_start.spef
hold_scan_en_apart
report_stage_timing 14_eco_start

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only added buffers may mend a miss. Every cell of the routed layout keeps
# its master and place, which is checked after the repair, and each buffer
# is then moved onto free sites near where repair put it.
set setup_worst [sta::worst_slack_cmd max]
set hold_worst  [sta::worst_slack_cmd min]
if {$setup_worst < 0 || $hold_worst < 0} {
    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
    }
    global_route -start_incremental
    repair_timing -hold -hold_margin $eco_hold_margin -skip_size_down -skip_pin_swap -skip_gate_cloning \
        -skip_vt_swap -skip_cell_moves -skip_remap
    if {$setup_worst < 0} {
        repair_timing -setup -sequence buffer -skip_cell_moves -skip_remap
    }
    set eco_keepout_boxes [eco_keepouts $block [expr {$macro_halo + $eco_table_clear}]]
    set rows [eco_row_index $block]
    set repaired 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]} {
            eco_place_added $block rows $inst
            incr repaired
        } elseif {[dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            error "eco: repair changed [$inst getName]"
        }
    }
    foreach name [dict keys $before] {
        if {[$block findInst $name] eq "NULL"} {
            error "eco: repair removed $name"
        }
    }
    global_connect
    global_route -end_incremental
    eco_keepout_add $block $eco_keepout_file
    set_routing_layers -signal $signal_layers -clock $clock_layers
    detailed_route -output_drc $reports_dir/14_route_drc.rpt \
        -bottom_routing_layer [lindex [split $signal_layers -] 0] \
        -top_routing_layer $top_signal -droute_end_iter $drt_iterations -verbose 1
    eco_keepout_remove $block
    check_placement -verbose
    puts "eco: $repaired buffers added by repair"
} else {
    puts [format "eco: no repair, setup %.1f ps and hold %.1f ps met" [expr {1e12 * $setup_worst}] [expr {1e12 * $hold_worst}]]
}

# ----------------------------------------------------------------------------
# Release 1.1 layout
# ----------------------------------------------------------------------------
# The database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage 14_eco_final
file mkdir $final_dir
write_def $final_dir/sfu_final.def
write_verilog $final_dir/sfu_final.v
write_verilog -include_pwr_gnd $final_dir/sfu_final_pg.v
if {[write_scan_chains $block $scan_chains $final_dir/sfu_scan_chains.txt] > 0} {
    error "eco: a scan chain is broken"
}
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/sfu_final.spef
read_extracted $final_dir/sfu_final.spef
hold_scan_en_apart
report_stage_timing 14_eco_final
set figures [report_clock_tree $scan_clock_port {*scan_lockup_out_*} $reports_dir/14_eco_final.clock.rpt]
puts [format "clock tree: insertion %.1f ps, skew %.1f ps slow, %.1f ps fast, mean %.1f ps" {*}$figures]
report_design_area
