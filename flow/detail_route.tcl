# ============================================================================
# detail_route.tcl : detailed routing on the global guides
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

load_stage 8_global_route 1
stage_hook detail_route

set_routing_layers -signal $signal_layers -clock $clock_layers
set_thread_count $thread_count
detailed_route -output_drc $reports_dir/9_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal \
    -droute_end_iter $drt_iterations \
    -verbose 1

report_stage_timing 9_detail_route
save_stage 9_detail_route
