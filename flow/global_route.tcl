# ============================================================================
# global_route.tcl : global routes and repair on routed estimates
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

load_stage 7_cts 1
stage_hook global_route

set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $grt_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
}
global_route -congestion_report_file $reports_dir/8_congestion.rpt -verbose

estimate_parasitics -global_routing
global_route -start_incremental
repair_design -max_utilization $max_util_pct
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_util_pct
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_util_pct
detailed_placement -max_displacement $detail_max_disp
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports_dir/8_congestion_after_repair.rpt

estimate_parasitics -global_routing
report_stage_timing 8_global_route

save_stage 8_global_route
