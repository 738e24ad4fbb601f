# ============================================================================
# detail_place.tcl : electrical repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] session.tcl]

load_stage 5_scan_stitch
stage_hook detail_place

# A buffer at every data port, which the sign-off asks for. Clock ports are
# left to their trees and early taps.
buffer_ports -inputs -outputs -max_utilization $max_util_pct

# Buffers scan_en, the long chain hops and every other net over its limits
estimate_parasitics -placement
repair_design -max_utilization $max_util_pct

detailed_placement -max_displacement $detail_max_disp
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 6_detail_place
report_design_area

save_stage 6_detail_place
