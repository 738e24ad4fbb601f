# ============================================================================
# eco.tcl : repair round on the routed database
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source scripts/design_query.tcl
source scripts/scan.tcl

load_stage 10_final 1
stage_hook eco
set block [ord::get_db_block]

remove_fillers
extract_parasitics -ext_model_file $rcx_rules
write_spef $reports_dir/11_eco_start.spef
read_extracted $reports_dir/11_eco_start.spef
global_route -start_incremental

# Cells that stay put keep their places; new and resized ones are legalized
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend held $inst
    }
}
# Edits from a script of their own, else a repair round on extracted wires.
# Hold is repaired here without the placement margin: on extracted wires a
# margin of 10 ps added about 500 buffers for four real misses.
if {[info exists ::env(FLOW_ECO_EDITS)] && $::env(FLOW_ECO_EDITS) ne ""} {
    source $::env(FLOW_ECO_EDITS)
} else {
    repair_timing -setup -setup_margin $setup_margin -max_utilization $max_util_pct
    repair_timing -hold -hold_margin 0 -max_utilization $max_util_pct
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# Repair behind the tree can take out the buffer that placement put at a
# port, as it did on the trst_n net. Every data port that meets logic other
# than one buffer gets a buffer again, placed at its pin.
set dbu  [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set restored 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} {
        continue
    }
    set cells {}
    foreach iterm [$net getITerms] {
        lappend cells [[$iterm getInst] getMaster]
    }
    if {[llength $cells] == 0} {
        continue
    }
    if {[llength $cells] == 1 && [string match BUF* [[lindex $cells 0] getName]]} {
        continue
    }
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax]) / double($dbu)}]
    set name port_buffer_[$bterm getName]
    set name [string map {[ _ ] {}} $name]
    insert_buffer -buffer_cell $port_buffer -net [$net getName] -buffer_name $name -net_name ${name}_net \
        -location [list $x $y]
    incr restored
}
puts "eco: $restored port buffers put back"
foreach inst $held {
    if {[odb::dbObject_isValid $inst]} {
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement -max_displacement $detail_max_disp
foreach inst $held {
    if {[odb::dbObject_isValid $inst]} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose
global_route -end_incremental

set_routing_layers -signal $signal_layers -clock $clock_layers
detailed_route -output_drc $reports_dir/11_route_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer $top_signal -droute_end_iter $drt_iterations -verbose 1
filler_placement $fill_cells
global_connect

save_stage 11_eco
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
report_stage_timing 11_eco
