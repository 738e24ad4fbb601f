# ============================================================================
# final.tcl : rehearsal database, netlist, chains, parasitics and checks
# ============================================================================

source [file join [file dirname [info script]] .. session.tcl]
source [file join [file dirname [info script]] config.tcl]
source scripts/scan.tcl

# The spliced DEF is the layout. The database, netlist and chains are
# written from it as read.
read_libraries
read_physical_libraries
read_def $final_dir/sfu_final.def
read_constraints 1
stage_hook metal_final
set block [ord::get_db_block]

write_db $results_dir/14_metal.odb
write_verilog $final_dir/sfu_final.v
write_verilog -include_pwr_gnd $final_dir/sfu_final_pg.v
if {[write_scan_chains $block $scan_chains $final_dir/sfu_scan_chains.txt] > 0} {
    error "metal: a scan chain is broken"
}

# ----------------------------------------------------------------------------
# Wiring and rules
# ----------------------------------------------------------------------------
# Every wire is checked afresh by the router's checker, fixed wires and
# supply straps included, and traced for opens. The checker's report is
# empty on a clean layout, and a report that holds no marker it can count
# stops the stage too.
file delete $reports_dir/14_metal_drc.rpt
drt::check_drc -output_file $reports_dir/14_metal_drc.rpt
set channel [open $reports_dir/14_metal_drc.rpt]
set text [read $channel]
close $channel
set markers [regexp -all -line {^violation type:} $text]
if {$markers == 0 && [string trim $text] ne ""} {
    error "metal: cannot read the checker's report $reports_dir/14_metal_drc.rpt"
}
set faults [check_wiring]
puts "metal: $markers rule markers, $faults wiring faults"
if {$markers > 0 || $faults > 0} {
    error "metal: the layout breaks the rules or its wiring is open"
}

# ----------------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------------
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/sfu_final.spef
read_extracted $final_dir/sfu_final.spef
report_stage_timing 14_metal

# Setup and hold slack at SS and FF of the paths through each changed pin
proc worst_through {pin kind corner} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay $kind -through [get_pins $pin] -corner $corner \
        -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

set channel [open $results_dir/metal_paths.txt]
set report [open $reports_dir/14_metal_paths.txt w]
puts $report [format "%-14s %-60s %9s %9s %9s %9s" path pin "setup SS" "setup FF" "hold SS" "hold FF"]
foreach line [split [string trim [read $channel]] \n] {
    lassign $line label pin
    set row [format "%-14s %-60s" $label $pin]
    foreach {kind corner} {max slow max fast min slow min fast} {
        append row [format " %9.1f" [worst_through $pin $kind $corner]]
    }
    puts $report $row
    puts "metal: $row"
}
close $channel
close $report
