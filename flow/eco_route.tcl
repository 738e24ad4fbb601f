# ============================================================================
# eco_route.tcl : detailed routing of the nets that the ECO touched
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] eco_config.tcl]
source scripts/eco_sites.tcl

load_stage 12_eco_edit 1
stage_hook eco_route

# Wires that still serve are kept, and the router adds those of the
# touched nets, inside the released abstract's obstruction
eco_keepout_add [ord::get_db_block] $eco_keepout_file
set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports_dir/13_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal -droute_end_iter $drt_iterations -verbose 1
eco_keepout_remove [ord::get_db_block]
global_connect
check_placement -verbose

save_stage 13_eco_route
