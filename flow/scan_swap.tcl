# ============================================================================
# scan_swap.tcl : scan twins for every functional clk register
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source scripts/design_query.tcl
source scripts/scan.tcl

load_stage 2_pdn
stage_hook scan_swap

set block [ord::get_db_block]
swap_scan_flops $block $scan_flop_map $scan_clock_port $scan_skip_names $reports_dir/scan_swap.txt
global_connect

save_stage 3_scan_swap
