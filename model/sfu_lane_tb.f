// ============================================================================
// sfu_lane_tb.f : sources of the lane bench, from the project root
// ============================================================================
model/sfu_lane_tb.v
rtl/sfu_lane.v
rtl/sfu_lane_reduce.v
rtl/sfu_lane_square.v
rtl/sfu_lane_poly.v
rtl/sfu_lane_merge.v
rtl/sfu_lane_norm.v
rtl/sfu_lane_round.v
rtl/sfu_lane_booth.v
rtl/sfu_lane_csa.v
rtl/sfu_lane_lzc.v
rtl/sfu_table.v
rtl/sfu_sram.v
rtl/sfu_clock_gate.v
tb/fakeram_256x64.v
tb/cells/ICGx1_ASAP7_75t_L.v
