# ============================================================================
# pnr_hooks.tcl : laypnr settings sourced at each layout stage
# ============================================================================

# Estimates follow the extraction rules rather than the layer values alone
set_extraction_rules_file $::platform_dir/rcx_patterns.rules
