# ============================================================================
# cts.tcl : clock trees, early taps and repair behind the tree
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source scripts/design_query.tcl
source scripts/clock_report.tcl

load_stage 6_detail_place
stage_hook cts
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Early taps
# ----------------------------------------------------------------------------
# The scan-out lockup latches and the TDO register launch on the falling edge
# into a half-period output budget. They are taken off their clocks before
# the trees are built, so that the trees do not balance them, and put back
# on an early tap afterwards.
set early_latches {}
foreach inst [$block getInsts] {
    if {[string match scan_lockup_out_* [$inst getName]]} {
        lappend early_latches $inst
        [$inst findITerm CLK] disconnect
    }
}

# TDO is a rising-edge cell behind an inverter on tck. The inverter's input
# is moved, not the register's clock pin, so that the register keeps its
# falling edge.
set tdo_register [output_register $block tdo]
if {$tdo_register eq ""} {
    error "cts: no register drives tdo"
}
set tdo_entry [clock_entry [$tdo_register findITerm CLK] tck]
if {$tdo_entry eq ""} {
    error "cts: the clock of [$tdo_register getName] does not come from tck"
}
$tdo_entry disconnect

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -root_buf $clock_root_buf -buf_list $clock_buffers -max_skew $clock_max_skew

# ----------------------------------------------------------------------------
# Delay chains ahead of the trees
# ----------------------------------------------------------------------------
# Each tree hangs behind a short chain at its port, and the early taps hang
# on the port net ahead of it. Port budgets count from the mean register
# arrival, so a chain moves nothing but the lead of the early taps.
proc insert_root_delay {block port cells prefix} {
    set dbu [$block getDbUnitsPerMicron]
    set bterm [$block findBTerm $port]
    set root [$bterm getNet]
    set loads [$root getITerms]
    set core [$block getCoreArea]
    set margin [expr {round(2.0 * $dbu)}]
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin] + $margin), [$core xMax] - $margin)}]
    set y [expr {min(max([$box yMin], [$core yMin] + $margin), [$core yMax] - $margin)}]
    set chain_net $root
    set index 0
    foreach cell $cells {
        set delay [odb::dbInst_create $block [[ord::get_db] findMaster $cell] ${prefix}_$index]
        set delay_net [odb::dbNet_create $block ${prefix}_net_$index]
        $delay_net setSigType CLOCK
        [$delay findITerm A] connect $chain_net
        [$delay findITerm Y] connect $delay_net
        $delay setLocation [expr {$x + $index * $margin}] $y
        $delay setPlacementStatus PLACED
        $delay setDoNotTouch 1
        set chain_net $delay_net
        incr index
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $chain_net
    }
    return $root
}

set clock_root [insert_root_delay $block $scan_clock_port $clock_root_delay clock_root_delay]
set tck_root   [insert_root_delay $block tck $tck_root_delay tck_root_delay]

# Scan-out latches: a trunk buffer at the clk port, and a buffer behind it
# for each group of neighbours along the north edge. The trunk keeps the
# port net short, which the outside driver sees, so the tree's root and the
# taps both start from a sharp edge.
set trunk [odb::dbInst_create $block [[ord::get_db] findMaster $early_trunk_buf] clock_early_trunk]
set trunk_net [odb::dbNet_create $block clock_early_trunk_net]
$trunk_net setSigType CLOCK
[$trunk findITerm A] connect $clock_root
[$trunk findITerm Y] connect $trunk_net
set first_delay [$block findInst clock_root_delay_0]
lassign [$first_delay getLocation] x y
$trunk setLocation $x [expr {$y + round(2 * $row_height * [$block getDbUnitsPerMicron])}]
$trunk setPlacementStatus PLACED
$trunk setDoNotTouch 1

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
    [$tap findITerm A] connect $trunk_net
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

# TDO: its inverter on the tck port net, ahead of the chain
$tdo_entry connect $tck_root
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
foreach figure [report_early_taps $early_taps $reports_dir/7_cts.early.rpt] {
    puts [format "early taps: %s, %d pins, lead %.1f ps slow, %.1f ps fast" {*}$figure]
}

save_stage 7_cts
