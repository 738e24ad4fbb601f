# ============================================================================
# synth.tcl : gatesyn script for sfu on ASAP7
# ============================================================================
# gatesyn tools/synth.tcl OUT_DIR RTL_FILES..
set out_dir   [lindex $argv 0]
set rtl_files [lrange $argv 1 end]
set platform  $env(FLOW_HOME)/platforms/asap7

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner. LVT comes first and sets the units (ps, fF); the macro's
# Liberty, in ns and pF, comes last.
foreach flavour {LVT RVT SLVT} {
    foreach group {SIMPLE AO OA INVBUF SEQ} {
        read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*]
    }
}
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x64.lef

# The floorplan, once there is one, places the macros and pins for the
# wire estimate
if {[info exists env(SYNTH_FLOORPLAN)] && $env(SYNTH_FLOORPLAN) ne ""} {
    read_def $env(SYNTH_FLOORPLAN)
}

# Flops only where a scan twin exists (DFFHQN to SDFH, DFFLQN to SDFL).
# Latches and scan cells come with the layout's scan insertion.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* SDF* DHL* DLL*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
read_rtl -top sfu {*}$rtl_files
set_reset_inputs {rst_n trst_n}

# Registers keep their names and polarity, so that the netlist pairs with
# the RTL register by register
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Release 1.0's constraints unless the make names a speed grade's
set sdc_file constraints/sfu_impl.sdc
if {[info exists env(SYNTH_SDC)] && $env(SYNTH_SDC) ne ""} {
    set sdc_file $env(SYNTH_SDC)
}
read_sdc -read_dir /opt/signoff -read_dir constraints $sdc_file

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out_dir/stages

report_results
report_results                 > $out_dir/results.txt
report_cell_usage              > $out_dir/cells.txt
report_cell_usage -flat        > $out_dir/cells_flat.txt
report_estimate -path_count 4  > $out_dir/estimate.txt
report_checks -path_count 20   > $out_dir/paths.txt
write_register_record -flat      $out_dir/registers.tsv

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# Worst setup slack of each clock, at registers and at output ports
set clock_outputs {
    clk {wb_* op_ready rd_grant* rd_reg* rd_quad* scan_out*}
    tck {tdo}
}
foreach {clock outputs} $clock_outputs {
    set worst 1e30
    foreach pin [concat [all_registers -clock $clock -data_pins] [get_ports $outputs]] {
        set worst [expr {min($worst, [get_property $pin slack_max])}]
    }
    if {$worst >= 1e29} {
        error "no path of clock $clock is timed, so the constraints were not read"
    }
    puts [format "worst slack %s %.1f ps, ideal clocks" $clock $worst]
}

# Flops with a scan twin only. Asynchronous resets belong to the two reset
# synchronizers and the TAP, which stay off the chains.
set cell_count  0
set slvt_count  0
set wrong_flops {}
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set name   [get_full_name $cell]
    incr cell_count
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt_count }
    if {[string match DFFASRHQN* $master]} {
        if {![regexp {^(u_shader_reset|u_tap_reset|u_tap)[./]} $name]} { lappend wrong_flops "$name ($master)" }
    } elseif {[regexp {^(DFF|SDF|DH|DL)} $master] && ![regexp {^DFF[HL]QNx} $master]} {
        lappend wrong_flops "$name ($master)"
    }
}
if {[llength $wrong_flops]} {
    error "flops without a scan twin or with an unexpected asynchronous reset: [lrange $wrong_flops 0 9]"
}

# SLVT on at most a quarter of the cells
set slvt_share [expr {double($slvt_count) / $cell_count}]
puts [format "SLVT cells %d of %d (%.1f%%)" $slvt_count $cell_count [expr {100 * $slvt_share}]]
if {$slvt_share > 0.25} {
    error "SLVT share [format %.1f%% [expr {100 * $slvt_share}]] is over 25%"
}

write_netlist $out_dir/sfu_synth.v
