# ============================================================================
# sfu_common.sdc : clocks, port budgets and exceptions of every mode
# ============================================================================
# Times are in ps and capacitances in fF. The mode file that sources this one
# sets sfu_clk_period, and sfu_scan_en and sfu_mbist_active where the mode
# holds them.

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
set tck_period 20000

create_clock -name clk -period $sfu_clk_period [get_ports clk]
create_clock -name tck -period $tck_period     [get_ports tck]

set_clock_uncertainty -setup 32 [get_clocks {clk tck}]
set_clock_uncertainty -hold  8  [get_clocks {clk tck}]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The coefficient macros have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeram_256x64]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
if {[info exists sfu_scan_en]} {
    # scan_en is low in functional, capture and MBIST operation and high
    # while the chains shift
    set_case_analysis $sfu_scan_en [get_ports scan_en]
}

if {[info exists sfu_mbist_active]} {
    # The MBIST-active register selects the functional or the MBIST inputs
    # of every coefficient macro. Its flop may keep the value on QN only, so
    # the level given to the pin follows the pin's polarity.
    set mbist_flag [get_pins -hierarchical *mbist_active_reg*/Q*]
    if {[llength $mbist_flag] != 1} {
        error "sfu_common.sdc: expected one MBIST-active register output, found [llength $mbist_flag]"
    }
    set mbist_level [expr {[string match */QN [get_full_name $mbist_flag]] ? 1 - $sfu_mbist_active : $sfu_mbist_active}]
    # MBIST-active register held at the mode's value
    set_case_analysis $mbist_level $mbist_flag
}

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# Port budgets, counted from the mean clock arrival at the registers
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

set clk_outside [at_mean_arrival clk]
set tck_outside [at_mean_arrival tck]
set clk_half    [expr {$sfu_clk_period / 2.0}]
set tck_half    [expr {$tck_period / 2.0}]

# Register file read ports
set rf_read [get_ports rd_data*]
set_input_delay {*}$clk_outside -min 0   $rf_read
set_input_delay {*}$clk_outside -max 430 $rf_read

# Sequencer and port usage
set sequencer [get_ports {op_valid op_data* usage_mask*}]
set_input_delay {*}$clk_outside -min 0   $sequencer
set_input_delay {*}$clk_outside -max 530 $sequencer

# Write-back, ready and read-port grant
set slot_out [get_ports {wb_* op_ready rd_grant* rd_reg* rd_quad*}]
set_output_delay {*}$clk_outside -min 0   $slot_out
set_output_delay {*}$clk_outside -max 480 $slot_out

# Scan pins
set scan_pins [get_ports {scan_en scan_in*}]
set_input_delay  {*}$clk_outside -min 0         $scan_pins
set_input_delay  {*}$clk_outside -max $clk_half $scan_pins
set_output_delay {*}$clk_outside -min 0         [get_ports scan_out*]
set_output_delay {*}$clk_outside -max $clk_half [get_ports scan_out*]

# TAP pins
set_input_delay  {*}$tck_outside -min 0         [get_ports {tms tdi}]
set_input_delay  {*}$tck_outside -max $tck_half [get_ports {tms tdi}]
set_output_delay {*}$tck_outside -min 0         [get_ports tdo]
set_output_delay {*}$tck_outside -max $tck_half [get_ports tdo]

# ----------------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------------
# Both resets assert asynchronously. rst_n reaches only its synchronizer,
# trst_n its synchronizer and the TAP registers, which TMS holds in
# Test-Logic-Reset while trst_n releases. Bound the wire and drop removal.
set async_resets [get_ports {rst_n trst_n}]
set_max_delay -ignore_clock_latency 1000 -from $async_resets
set_false_path -hold -from $async_resets

# ----------------------------------------------------------------------------
# Crossings between clk and tck
# ----------------------------------------------------------------------------
# The MBIST run request toggles in the TAP and enters clk through a
# two-flop synchronizer. Bound the wire to the first stage, drop hold.
set request_sync [get_cells u_mbist.u_request_sync.stage1*]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks tck] -to $request_sync
set_false_path -hold -from [get_clocks tck] -to $request_sync

# The answer toggle and the busy flag enter tck through two-flop
# synchronizers. Bound the wire to the first stages, drop hold.
set tap_syncs [get_cells {u_tap.u_ack_sync.stage1* u_tap.u_busy_sync.stage1*}]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to $tap_syncs
set_false_path -hold -from [get_clocks clk] -to $tap_syncs

# Done, aborted and the fail flags are read by the TAP's Capture-DR only
# while pending and busy are clear, when they stand still (Transcendental
# slot: interface, section 9.4). Bound the wire, drop hold.
set status_capture [get_cells u_tap.dr_shift*]
set_max_delay -ignore_clock_latency 1000 -from [get_clocks clk] -to $status_capture
set_false_path -hold -from [get_clocks clk] -to $status_capture
