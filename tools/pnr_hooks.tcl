# ============================================================================
# pnr_hooks.tcl : laypnr settings sourced at each layout stage
# ============================================================================

# Estimates follow the extraction rules rather than the layer values alone
set_extraction_rules_file $::platform_dir/rcx_patterns.rules

# Routing layers that the flow holds as a net property
set hook_block [ord::get_db_block]
if {$hook_block ne "NULL"} {
    set hook_held 0
    foreach hook_net [$hook_block getNets] {
        set hook_layers [odb::dbStringProperty_find $hook_net routing_layers]
        if {$hook_layers ne "NULL"} {
            set_net_routing -layers [$hook_layers getValue] [get_nets [$hook_net getName]]
            incr hook_held
        }
    }
    if {$hook_held > 0 && $hook_point ne "net_layers"} {
        puts "hooks: routing layers held on $hook_held nets"
    }
}
