# ============================================================================
# final.tcl : fill, final checks and hand-off views
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source scripts/design_query.tcl
source scripts/scan.tcl
source scripts/clock_report.tcl

load_stage 9_detail_route 1
stage_hook final
set block [ord::get_db_block]

filler_placement $fill_cells
global_connect
check_placement -verbose

# The database and DEF are written ahead of extraction, which drops the
# router's patches
save_stage 10_final
file mkdir $final_dir
write_def $final_dir/sfu_final.def
write_verilog $final_dir/sfu_final.v
write_verilog -include_pwr_gnd $final_dir/sfu_final_pg.v
if {[write_scan_chains $block $scan_chains $final_dir/sfu_scan_chains.txt] > 0} {
    error "final: a scan chain is broken"
}

# ----------------------------------------------------------------------------
# Figures on extracted wires
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/sfu_final.spef
read_extracted $final_dir/sfu_final.spef
report_stage_timing 10_final
set figures [report_clock_tree $scan_clock_port {*scan_lockup_out_*} $reports_dir/10_final.clock.rpt]
puts [format "clock tree: insertion %.1f ps, skew %.1f ps slow, %.1f ps fast, mean %.1f ps" {*}$figures]
foreach figure [report_early_taps $early_taps $reports_dir/10_final.early.rpt] {
    puts [format "early taps: %s, %d pins, lead %.1f ps slow, %.1f ps fast" {*}$figure]
}
report_design_area

# Static drop at the bumps, at the power of the default activity; sign-off
# takes the workload's
report_power -corner slow > $reports_dir/10_final.power.rpt
foreach net {VDD VSS} {
    analyze_power_grid -net $net -corner slow -vsrc $reports_dir/$net.vsrc \
        -voltage_file $reports_dir/10_final.$net.voltage.csv
}
