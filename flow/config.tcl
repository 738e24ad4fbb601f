# ============================================================================
# config.tcl : layout settings of sfu, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Design and files
# ----------------------------------------------------------------------------
set design_top      sfu
set platform_dir    $::env(FLOW_HOME)/platforms/asap7
set netlist_file    [expr {[info exists ::env(FLOW_NETLIST)] ? $::env(FLOW_NETLIST) : "build/sfu/synth/sfu_synth.v"}]
set sdc_file        [expr {[info exists ::env(FLOW_SDC)] ? $::env(FLOW_SDC) : "constraints/sfu_impl.sdc"}]
set results_dir     [expr {[info exists ::env(FLOW_RESULTS)] ? $::env(FLOW_RESULTS) : "build/sfu/pnr"}]
set reports_dir     [expr {[info exists ::env(FLOW_REPORTS)] ? $::env(FLOW_REPORTS) : "build/sfu/reports"}]
set final_dir       [expr {[info exists ::env(FLOW_FINAL)] ? $::env(FLOW_FINAL) : "build/sfu/final"}]
set thread_count    [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
set tech_lef        $platform_dir/lef/asap7_tech_1x_201209.lef
set macro_master    fakeram_256x64
set macro_lef       $platform_dir/lef/$macro_master.lef
set macro_lib       $platform_dir/lib/NLDM/$macro_master.lib
set vt_flavours     {L SL R}
set cell_lefs       {}
foreach vt $vt_flavours {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}

# Two timing corners: SS 0.63 V 100 C for setup, FF 0.77 V 25 C for hold
set corner_names    {slow fast}
set corner_code     {slow SS fast FF}
set lib_dir         $platform_dir/lib/NLDM
proc corner_libs {corner} {
    global lib_dir vt_flavours corner_code macro_lib
    set code [dict get $corner_code $corner]
    set libs {}
    foreach vt $vt_flavours {
        set tag [expr {$vt eq "L" ? "LVT" : $vt eq "SL" ? "SLVT" : "RVT"}]
        foreach {group release} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
            lappend libs $lib_dir/asap7sc7p5t_${group}_${tag}_${code}_nldm_${release}.lib.gz
        }
        lappend libs $lib_dir/asap7sc7p5t_SEQ_${tag}_${code}_nldm_220123.lib
    }
    lappend libs $macro_lib
    return $libs
}

# Sub-half-pitch cells congest the pins, and DFFHQx4 has no scan twin
set dont_use_cells  {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_*}

# Wire values above M7, which the platform leaves at zero
set upper_layer_rc  {M8 8.4e-3 M9 8.9e-3}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
set site_name       asap7sc7p5t
set target_util     0.54
set aspect_ratio    1.5
set core_margin     1.08
set row_height      0.27
set site_width      0.054

# Two table rows along the north edge, table A above table B in each lane
# column, both with their pins facing the lane's channel on their west side.
# The column pitch is the width left after the west band, in whole macro
# steps, and the channel is that pitch less one table. The west band takes
# the control and its 90 grant and write-back pins on the south edge, which
# need 13 um at three M5 tracks apart.
set lane_count      6
set column_lanes    {0 1 4 5 2 3}
set min_west_band   20.0
set min_channel     4.6
set macro_x_step    0.432
set macro_y_step    0.048
set macro_halo      1.08
# Table A's lowest pin (rd_out[0]) lies 48 nm above its lower edge, so a
# table B abutted below it leaves no room for that pin's M4 wire. The two
# tables of a column stand one halo apart.
set table_gap       1.08

# Result words of write-back port 1 by pair lane
set pair_lane_words {4 {0 2} 5 {1 3}}

# Soft keep-out at each channel mouth, below the macros' lower edge
set mouth_depth     4.32

# Tap cells
set tap_master      TAPCELL_ASAP7_75t_L
set tap_distance    25

# Pins
set pin_layer_hor   M4
set pin_layer_ver   M5
set pin_min_tracks  3

# Routing layers: signals and clocks stop at M7, M8 and M9 carry the supply
set signal_layers   M2-M7
set clock_layers    M4-M7
set top_signal      M7

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------
set rail_width      0.018
set m5_width        0.12
set m5_spacing      0.072
set m5_pitch        1.35
set m5_offset       0.3
set m6_width        0.288
set m6_spacing      0.096
set m6_pitch        5.4
set m6_offset       0.513
set m7_width        0.544
set m7_spacing      0.544
set m7_pitch        3.6
set m7_offset       2.0
set m8_width        1.5
set m8_spacing      1.0
set m9_width        1.5
set m9_spacing      1.0
# M8 and M9 read 0.36 ohm a square, so they form a mesh at a tenth of the
# bump pitch with one pair of straps centred under each bump. Straps over
# 1 um wide need 1 um of space. At 377 mW (the default activity of an early
# netlist) this grid read 11% of drop, against 22% with pairs every 10 um and
# M5 and M7 at twice the pitch.
set upper_pitch     5.0

# Bump array over the block: 50 um pitch, VDD and VSS alternating as on a
# checkerboard, first bump half a pitch in from the core corner, pad 16 um
set bump_pitch      50.0
set bump_pad        16.0
set supply_volts    0.63

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
set scan_chains     16
set scan_flop_map   {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set lockup_master   DLLx1_ASAP7_75t_L
set scan_clock_port clk
# Left off the chains: the two reset synchronizers, and the TAP (tck) by its clock
set scan_skip_names {u_shader_reset.* u_tap_reset.*}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
set place_density   0.62
set place_seed      1
set detail_max_disp {40 8}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
set clock_wire_layer M5
# The trees, trunk, taps, pads and table gates are SLVT, which took 23 ps off
# the mean arrival at SS on the six-lane placement. Cells of other threshold
# voltages track the tree poorly across corners and under derate. The tck
# chain is LVT, since it is there for its delay and has no branch beside it.
set clock_buffers   {BUFx12_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx4_ASAP7_75t_SL}
set clock_root_buf  BUFx12_ASAP7_75t_SL
set clock_max_skew  60

# Trunk along the lower edge of the macro band, double width on M6 and M7
set clock_feed_buf      BUFx16f_ASAP7_75t_SL
set clock_trunk_buf     BUFx16f_ASAP7_75t_SL
set clock_branch_buf    BUFx12_ASAP7_75t_SL
set clock_table_buf     BUFx12_ASAP7_75t_SL
set trunk_layers        M6-M7
set trunk_ndr_width     {M6:M7 *2}
set trunk_ndr_spacing   {M6:M7 *2}

# Padding of shallow branches. One BUFx2 adds about 20 ps at SS, and a
# smaller shortfall steps the tap down through the weaker cells. A pad is
# fitted among the pad steps as it goes in.
set clock_pad_buf       BUFx2_ASAP7_75t_SL
set clock_pad_delay     20.0
set clock_pad_rounds    8
set clock_pad_steps     {BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
    BUFx6f_ASAP7_75t_SL}
set clock_fine_step     5.0
set clock_tap_steps     {BUFx12_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL BUFx5_ASAP7_75t_SL
    BUFx4_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL}
# Least lead of a table clock over its address registers at the tree. The
# tables are fitted to within a few ps of it, and the sign-off's extraction
# read table margins 2.5 ps below the layout's own, so 3 ps are kept.
set clock_table_margin  3.0
# Table clock gate and the buffer at each table's clock pin, which gives the
# pin an edge of about 35 ps at TT
set clock_table_gate    ICGx1_ASAP7_75t_SL
set clock_table_pin_buf BUFx4_ASAP7_75t_SL

set early_trunk_buf BUFx16f_ASAP7_75t_SL
# Chains between each clock port and its tree. The tck tree is only about
# 90 ps deep, so its chain gives the TDO register most of its lead. The clk
# trunk ahead of the branches gives the scan-out latches about 190 ps at
# SS, so clk has no chain.
set clock_root_delay {}
set tck_root_delay  {BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4_ASAP7_75t_L}
# Early-tapped pins by clock
set early_taps      {clk {scan_lockup_out_*} tck {u_tap.tdo_reg*}}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
set setup_margin    0
# fakeram inputs need about 50 ps of hold, which the library's check gives;
# the margin covers the derate between corners
set hold_margin     10
set max_util_pct    75
# Buffer that the ECO round puts back at a port whose buffer repair removed
set port_buffer     BUFx4_ASAP7_75t_R
set clock_ports     {clk tck}

# ----------------------------------------------------------------------------
# Routing and finish
# ----------------------------------------------------------------------------
set grt_adjustment  {M2 0.45 M3 0.35 M4 0.25 M5 0.2 M6 0.2 M7 0.2}
set drt_iterations  64
# Fillers of every flavour, since each Vt has its own implant
set fill_cells      {}
foreach vt $vt_flavours {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$vt
    }
}
set rcx_rules       $platform_dir/rcx_patterns.rules
set klayout_tech    $platform_dir/KLayout/asap7.lyt
set cell_gds        [glob $platform_dir/gds/asap7sc7p5t_28_*_220121a.gds]
