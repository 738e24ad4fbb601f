# ============================================================================
# cts.tcl : clock trees, early taps and repair behind the tree
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source scripts/design_query.tcl
source scripts/clock_report.tcl

load_stage 6_detail_place
stage_hook cts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Early taps
# ----------------------------------------------------------------------------
# The scan-out lockup latches and the TDO register launch on the falling edge
# into a half-period output budget. They are taken off the clock before the
# tree is built, so that it does not balance them, and put back on an early
# tap afterwards.
set early_latches {}
foreach inst [$block getInsts] {
    if {[string match scan_lockup_out_* [$inst getName]]} {
        lappend early_latches $inst
        [$inst findITerm CLK] disconnect
    }
}
set tdo_register [output_register $block tdo]
if {$tdo_register ne ""} {
    set tdo_clock [[$tdo_register findITerm CLK] getNet]
    [$tdo_register findITerm CLK] disconnect
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buf -buf_list $clock_buffers -max_skew $clock_max_skew

# The tree hangs behind a short delay chain at the clock port, and buffers
# ahead of it drive the scan-out latches, each a group of neighbours along
# the north edge. Port budgets count from the mean register arrival, so the
# chain moves nothing but the gap to the early tap.
set clock_root [[$block findBTerm $scan_clock_port] getNet]
set tree_loads [$clock_root getITerms]
set port_box [[$block findBTerm $scan_clock_port] getBBox]
set chain_net $clock_root
set index 0
foreach cell $clock_root_delay {
    set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clock_root_delay_$index]
    set delay_net [odb::dbNet_create $block clock_root_delay_net_$index]
    $delay_net setSigType CLOCK
    [$delay findITerm A] connect $chain_net
    [$delay findITerm Y] connect $delay_net
    $delay setLocation [expr {[$port_box xMax] + round((2.0 + 2.0 * $index) * $dbu)}] [$port_box yMin]
    $delay setPlacementStatus PLACED
    $delay setDoNotTouch 1
    set chain_net $delay_net
    incr index
}
foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $chain_net
}
set by_x {}
foreach latch $early_latches {
    lappend by_x [list [lindex [$latch getLocation] 0] $latch]
}
set by_x [lsort -integer -index 0 $by_x]
set group_size [expr {int(ceil([llength $by_x] / double($early_tap_count)))}]
for {set group 0} {$group * $group_size < [llength $by_x]} {incr group} {
    set members [lrange $by_x [expr {$group * $group_size}] [expr {($group + 1) * $group_size - 1}]]
    set tap [odb::dbInst_create $block [[ord::get_db] findMaster $early_tap_buf] clock_early_tap_$group]
    set tap_net [odb::dbNet_create $block clock_early_tap_net_$group]
    $tap_net setSigType CLOCK
    [$tap findITerm A] connect $clock_root
    [$tap findITerm Y] connect $tap_net
    set x_sum 0
    set y_sum 0
    foreach member $members {
        set latch [lindex $member 1]
        [$latch findITerm CLK] connect $tap_net
        lassign [$latch getLocation] x y
        incr x_sum $x
        incr y_sum $y
    }
    $tap setLocation [expr {$x_sum / [llength $members]}] [expr {$y_sum / [llength $members]}]
    $tap setPlacementStatus PLACED
    $tap setDoNotTouch 1
}

# The TDO register hangs on the TAP clock port itself
if {$tdo_register ne ""} {
    set tck_root [[$block findBTerm tck] getNet]
    [$tdo_register findITerm CLK] connect $tck_root
}
global_connect

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------
read_constraints 1
estimate_parasitics -placement
repair_design -max_utilization $max_util_pct
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_util_pct
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_util_pct
detailed_placement -max_displacement $detail_max_disp
check_placement -verbose

estimate_parasitics -placement
report_stage_timing 7_cts
report_clock_skew > $reports_dir/7_cts.skew.rpt
set figures [report_clock_tree $scan_clock_port {*scan_lockup_out_*} $reports_dir/7_cts.clock.rpt]
puts [format "clock tree: insertion %.1f ps, skew %.1f ps slow, %.1f ps fast, mean %.1f ps" {*}$figures]

save_stage 7_cts
