# ============================================================================
# global_place.tcl : timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

load_stage 3_scan_swap
stage_hook global_place

global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_stage_timing 4_global_place

# Every endpoint is timed and every register clocked
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks \
    > $reports_dir/4_check_setup.rpt
set channel [open $reports_dir/4_check_setup.rpt]
set gaps [regexp -all -line {^Warning:} [read $channel]]
close $channel
if {$gaps > 0} {
    error "global_place: $gaps gaps in the constraints, see 4_check_setup.rpt"
}

save_stage 4_global_place
