# ============================================================================
# cts.tcl : clock trunk, trees, early taps and repair behind the tree
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source scripts/design_query.tcl
source scripts/clock_report.tcl

load_stage 6_detail_place
stage_hook cts
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc new_clock_cell {block master name net_in net_name x y} {
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType CLOCK
    [$inst findITerm A] connect $net_in
    [$inst findITerm Y] connect $net
    place_on_row $block $inst $x $y
    $inst setDoNotTouch 1
    return $inst
}

# Snaps a cell to the nearest site of the row below a point, in microns
proc place_on_row {block inst x y} {
    global row_height site_width
    set core [$block getCoreArea]
    set dbu [$block getDbUnitsPerMicron]
    set left [expr {[$core xMin] / double($dbu)}]
    set bottom [expr {[$core yMin] / double($dbu)}]
    set right [expr {[$core xMax] / double($dbu) - 2.0}]
    set top [expr {[$core yMax] / double($dbu) - $row_height}]
    set x [expr {min(max($x, $left), $right)}]
    set y [expr {min(max($y, $bottom), $top)}]
    set x [expr {$left + round(($x - $left) / $site_width) * $site_width}]
    set y [expr {$bottom + floor(($y - $bottom) / $row_height) * $row_height}]
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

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
# Delay chains at the ports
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
        set delay [new_clock_cell $block $cell ${prefix}_$index $chain_net ${prefix}_net_$index \
            [expr {double($x + $index * $margin) / $dbu}] [expr {double($y) / $dbu}]]
        set chain_net [[$delay findITerm Y] getNet]
        incr index
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $chain_net
    }
    return [list $root $chain_net]
}

lassign [insert_root_delay $block $scan_clock_port $clock_root_delay clock_root_delay] clock_root clock_tree_net
lassign [insert_root_delay $block tck $tck_root_delay tck_root_delay] tck_root tck_tree_net

# ----------------------------------------------------------------------------
# Branches
# ----------------------------------------------------------------------------
# Lane columns from the tables: each spans its tables and their clock gates.
# A sink belongs to the column over it, and the west band takes the sinks
# west of the first column.
set tables [find_tables $block $macro_master]
set columns {}
set table_gates {}
set macro_bottom 1e30
dict for {lane pair} $tables {
    set left 1e30
    set right -1e30
    dict for {letter macro} $pair {
        set gate [macro_clock_driver $macro]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            error "cts: the clock of [$macro getName] does not come from a clock gate"
        }
        lappend table_gates [list $lane $letter $gate]
        foreach inst [list $macro $gate] {
            set box [$inst getBBox]
            set left [expr {min($left, [$box xMin] / double($dbu))}]
            set right [expr {max($right, [$box xMax] / double($dbu))}]
        }
        set macro_bottom [expr {min($macro_bottom, [[$macro getBBox] yMin] / double($dbu))}]
    }
    lappend columns [list $lane $left $right]
}
set columns [lsort -real -index 1 $columns]
set west_edge [lindex $columns 0 1]
set column_limits {}
for {set index 0} {$index < [llength $columns] - 1} {incr index} {
    lappend column_limits [expr {([lindex $columns $index 2] + [lindex $columns [expr {$index + 1}] 1]) / 2.0}]
}
lappend column_limits 1e30

set gate_names [lmap entry $table_gates {[lindex $entry 2] getName}]
set branch_sinks [dict create west {}]
foreach column $columns {
    dict set branch_sinks lane[lindex $column 0] {}
}
foreach iterm [$clock_tree_net getITerms] {
    if {[$iterm isOutputSignal]} {
        continue
    }
    set inst [$iterm getInst]
    if {[$inst getName] in $gate_names} {
        continue
    }
    set x [lindex [inst_centre $inst] 0]
    set branch west
    if {$x >= $west_edge} {
        foreach column $columns limit $column_limits {
            if {$x < $limit} {
                set branch lane[lindex $column 0]
                break
            }
        }
    }
    dict lappend branch_sinks $branch $iterm
}

# ----------------------------------------------------------------------------
# Table clock edges
# ----------------------------------------------------------------------------
# The RTL's ICGx1 drove the 25 fF table clock pin with a 230 ps edge at SS,
# which the tables' typical-only view does not model. A buffer now drives
# each pin and the gate drives only the buffer. A larger gate gave as sharp
# an edge, but it does not fit the gate's place at the end of its channel
# row, and it came about 20 ps earlier at SS, which cost each table one
# more pad. The gate is taken to the tree's SLVT in the same footprint.
foreach entry $table_gates {
    lassign $entry lane letter gate
    set width [[$gate getMaster] getWidth]
    $gate swapMaster [[ord::get_db] findMaster $clock_table_gate]
    if {[[$gate getMaster] getWidth] != $width} {
        error "cts: $clock_table_gate does not fit the place of [$gate getName]"
    }
    set pin [[dict get $tables $lane $letter] findITerm clk]
    lassign [inst_centre $gate] x y
    set buffer [new_clock_cell $block $clock_table_pin_buf clock_table_pin_$lane$letter [$pin getNet] \
        clock_table_pin_net_$lane$letter $x $y]
    $pin disconnect
    $pin connect [[$buffer findITerm Y] getNet]
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The trunk runs along the lower edge of the macro band and is fed at its
# midpoint, so that taps at the same distance east and west of the feed see
# the same wire. A buffer at the pin drives the feed wire.
set trunk_y [expr {$macro_bottom - $macro_halo - 2 * $row_height}]
set taps {}
dict for {branch iterms} $branch_sinks {
    if {[llength $iterms] == 0} {
        continue
    }
    set x_sum 0.0
    foreach iterm $iterms {
        set x_sum [expr {$x_sum + [lindex [inst_centre [$iterm getInst]] 0]}]
    }
    lappend taps [list $branch [expr {$x_sum / [llength $iterms]}] $clock_branch_buf $iterms]
}
foreach entry $table_gates {
    lassign $entry lane letter gate
    lappend taps [list table$lane$letter [lindex [inst_centre $gate] 0] $clock_table_buf [list [$gate findITerm CLK]]]
}
set tap_xs [lmap tap $taps {lindex $tap 1}]
set trunk_west [tcl::mathfunc::min {*}$tap_xs]
set trunk_east [tcl::mathfunc::max {*}$tap_xs]
set trunk_middle [expr {($trunk_west + $trunk_east) / 2.0}]

set pin_box [[$block findBTerm $scan_clock_port] getBBox]
set feed [new_clock_cell $block $clock_feed_buf clock_trunk_feed $clock_tree_net clock_trunk_feed_net \
    [expr {[$core xMin] / double($dbu) + 2.0 * [llength $clock_root_delay] + 2.0}] [expr {[$pin_box yMin] / double($dbu)}]]
set driver [new_clock_cell $block $clock_trunk_buf clock_trunk_driver [[$feed findITerm Y] getNet] clock_trunk_net \
    $trunk_middle $trunk_y]
set trunk_net [[$driver findITerm Y] getNet]

set tap_nets {}
foreach tap $taps {
    lassign $tap branch x master iterms
    set cell [new_clock_cell $block $master clock_tap_$branch $trunk_net clock_tap_net_$branch $x $trunk_y]
    set net [[$cell findITerm Y] getNet]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    lappend tap_nets $net
    puts [format "cts: tap %-10s x %7.2f um, %4d pins" $branch $x [llength $iterms]]
}

create_ndr -name clock_trunk -width $trunk_ndr_width -spacing $trunk_ndr_spacing
foreach net [list [[$feed findITerm Y] getNet] $trunk_net] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    hold_net_layers $net $trunk_layers
}
puts [format "cts: trunk at y %.2f um from x %.2f to %.2f um, fed at %.2f um" $trunk_y $trunk_west $trunk_east $trunk_middle]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# Every gated net with more than one pin is listed, since the tree builder
# builds nothing behind a gate that it is not given
set tree_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] > 2} {
        lappend tree_nets $net
    }
}
lappend tree_nets $tck_tree_net

set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -clk_nets [lmap net $tree_nets {$net getName}] -root_buf $clock_root_buf \
    -buf_list $clock_buffers -max_skew $clock_max_skew

# A second pass over the tap nets builds each branch again as one tree down
# to the registers, with its gated trees balanced against the rest. Each
# branch is still balanced on its own, which the padding below makes up.
clock_tree_synthesis -clk_nets [lmap net $tap_nets {$net getName}] -root_buf $clock_root_buf \
    -buf_list $clock_buffers -max_skew $clock_max_skew

# ----------------------------------------------------------------------------
# Padding of shallow branches
# ----------------------------------------------------------------------------
# Buffers go one at a time between a tap and its tree, while the branch's
# mean arrival at SS is more than half a buffer short of its aim, and a
# smaller shortfall is taken up by a weaker tap cell. Each pad is fitted to
# the aim among the pad cells as it goes in. Lane columns and the west band
# aim at the latest of them before padding. A table is padded while its
# clock is ahead of the latest register that launches its address, because
# the read address has the whole of cycle 3 and no spare cycle. Every table
# is fitted in each round, and takes a pad only where no pair of cells is
# slow enough.
proc branch_means {taps} {
    lassign [clock_arrivals $::scan_clock_port {}] late
    set slow [dict create {*}[concat {*}$late]]
    set means {}
    foreach tap $taps {
        set times {}
        foreach sink [sinks_below [[$tap findITerm Y] getNet]] {
            set name [lindex $sink 0]
            if {[dict exists $slow $name]} {
                lappend times [dict get $slow $name]
            }
        }
        if {[llength $times] == 0} {
            error "cts: no timed clock pin below [$tap getName]"
        }
        dict set means [$tap getName] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    }
    return $means
}

proc pad_branch {block tap} {
    global clock_pad_buf dbu
    lassign [$tap getLocation] x y
    set net [[$tap findITerm Y] getNet]
    set name [string map {clock_tap_ clock_pad_} [$tap getName]]_[llength [$block getInsts]]
    $tap setDoNotTouch 0
    set pad [insert_buffer -buffer_cell $clock_pad_buf -net [$net getName] -buffer_name $name \
        -net_name ${name}_net -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]]
    set pad [$block findInst [get_full_name $pad]]
    $pad setDoNotTouch 1
    $tap setDoNotTouch 1
    return $pad
}

# The one buffer that a tap drives (a pad, or the root of the tree behind
# it), or "" where it drives more than one pin
proc tap_load {tap} {
    set loads {}
    foreach iterm [[[$tap findITerm Y] getNet] getITerms] {
        if {![$iterm isOutputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        return [lindex $loads 0]
    }
    return ""
}

# Times every pair of a tap cell and a cell for the buffer behind it, and
# keeps the pair of least score. The score is a command prefix run after
# each swap.
proc fit_clock_cells {tap tap_masters inner inner_masters score} {
    if {$inner eq ""} {
        set inner_masters {{}}
    }
    set best {}
    set best_score 1e30
    $tap setDoNotTouch 0
    if {$inner ne ""} {
        $inner setDoNotTouch 0
    }
    foreach tap_master $tap_masters {
        $tap swapMaster [[ord::get_db] findMaster $tap_master]
        foreach inner_master $inner_masters {
            if {$inner ne ""} {
                $inner swapMaster [[ord::get_db] findMaster $inner_master]
            }
            set value [{*}$score]
            if {$value < $best_score} {
                set best_score $value
                set best [list $tap_master $inner_master]
            }
        }
    }
    lassign $best tap_master inner_master
    $tap swapMaster [[ord::get_db] findMaster $tap_master]
    $tap setDoNotTouch 1
    if {$inner ne ""} {
        $inner swapMaster [[ord::get_db] findMaster $inner_master]
        $inner setDoNotTouch 1
    }
    return $best_score
}

proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins]}]
}

proc branch_pins {tap} {
    set pins {}
    foreach sink [sinks_below [[$tap findITerm Y] getNet]] {
        set pin [get_pins -quiet [lindex $sink 0]]
        if {[llength $pin] == 1 && [get_property $pin arrival_max_rise] ne ""} {
            lappend pins $pin
        }
    }
    return $pins
}

proc aim_distance {pins aim} {
    return [expr {abs([mean_arrival $pins] - $aim)}]
}

proc tune_branch {block tap shortfall {must 0}} {
    global clock_pad_delay clock_pad_steps clock_tap_steps clock_fine_step
    set index [lsearch -exact $clock_tap_steps [[$tap getMaster] getName]]
    set weaker [expr {$index >= 0 && $index < [llength $clock_tap_steps] - 1}]
    if {$shortfall > $clock_pad_delay / 2.0 || ($must && !$weaker)} {
        set pad [pad_branch $block $tap]
        estimate_parasitics -placement
        set pins [branch_pins $tap]
        fit_clock_cells $tap [list [[$tap getMaster] getName]] $pad $clock_pad_steps [list aim_distance $pins $::aim]
        return 1
    }
    if {$weaker && ($must || $shortfall > $clock_fine_step)} {
        $tap setDoNotTouch 0
        $tap swapMaster [[ord::get_db] findMaster [lindex $clock_tap_steps [expr {$index + 1}]]]
        $tap setDoNotTouch 1
        return 1
    }
    return 0
}

# Tap cells do not slow a table's clock in the order of their strength, so
# each is timed in turn, together with each cell for the buffer behind it,
# and the pair that leaves the least margin at or over the aim is kept. The
# buffer behind is the pad where the table has one, then the root of its
# tree, which gives steps of a few ps where a pad adds 16 ps at least.
# Returns 0 where none reaches the aim, and the latest pair is kept for a pad
# to go behind. A fit is timed on the estimate made before it, and the next
# estimate can move the margin by a ps or two.
proc table_lateness {clock_pin launch_pin} {
    global clock_table_margin
    set margin [expr {[get_property $clock_pin arrival_max_rise] - [get_property $launch_pin arrival_max_rise]}]
    if {$margin < $clock_table_margin} {
        return [expr {1e6 - $margin}]
    }
    return $margin
}

proc fit_table_tap {tap macro launch} {
    global clock_tap_steps clock_pad_steps
    set score [list table_lateness [get_pins $macro/clk] [get_pins $launch]]
    set inner [tap_load $tap]
    if {$inner ne "" && [string match clock_pad_* [$inner getName]]} {
        fit_clock_cells $tap $clock_tap_steps $inner $clock_pad_steps $score
        set inner [tap_load $inner]
    }
    return [expr {[fit_clock_cells $tap $clock_tap_steps $inner $clock_tap_steps $score] < 1e6}]
}

set branch_taps {}
foreach inst [$block getInsts] {
    if {[string match clock_tap_* [$inst getName]] && ![string match clock_tap_table* [$inst getName]]} {
        lappend branch_taps $inst
    }
}

estimate_parasitics -placement
set aim ""
for {set round 0} {$round < $clock_pad_rounds} {incr round} {
    set means [branch_means $branch_taps]
    if {$aim eq ""} {
        set aim [tcl::mathfunc::max {*}[dict values $means]]
    }
    set padded 0
    dict for {name mean} $means {
        puts [format "cts: round %d, %-20s mean %6.1f ps, aim %6.1f ps" $round $name $mean $aim]
        incr padded [tune_branch $block [$block findInst $name] [expr {$aim - $mean}]]
    }
    estimate_parasitics -placement
    if {$padded == 0} {
        break
    }
}

for {set round 0} {$round < $clock_pad_rounds} {incr round} {
    set padded 0
    foreach row [report_table_margins $macro_master $reports_dir/7_cts.pad_tables.rpt] {
        lassign $row macro margin launch
        regexp {lane[^0-9]*([0-9]+).*table_?([ab])} $macro -> lane letter
        puts [format "cts: round %d, table %s%s, clock %+6.1f ps from its address registers" $round $lane $letter $margin]
        set tap [$block findInst clock_tap_table$lane$letter]
        if {$margin < $clock_table_margin} {
            if {![fit_table_tap $tap $macro $launch]} {
                pad_branch $block $tap
                incr padded
            }
        } else {
            fit_table_tap $tap $macro $launch
        }
    }
    estimate_parasitics -placement
    if {$padded == 0} {
        break
    }
}

# ----------------------------------------------------------------------------
# Early taps on the port nets
# ----------------------------------------------------------------------------
# Scan-out latches: a trunk buffer at the clk port and a repeater at the
# middle of the latches along the north edge. The trunk keeps the port net
# short, which the outside driver sees, so the tree's root and the latches
# both start from a sharp edge.
set early_trunk [new_clock_cell $block $early_trunk_buf clock_early_trunk $clock_root clock_early_trunk_net \
    [expr {[$core xMin] / double($dbu) + 2.0}] [expr {[$pin_box yMin] / double($dbu) + 2 * $row_height}]]
set early_trunk_net [[$early_trunk findITerm Y] getNet]

# The latches stand up to the full width away. Driven from the pin as a
# star of four latch taps, even on the trunk's rule, the far tap inputs saw
# 130 ps edges at FF after routing and scan_out missed setup at FF by 8 ps.
# The repeater takes the long wire alone and drives the latches itself,
# which saved the tap stage as well.
set x_sum 0
set y_sum 0
foreach latch $early_latches {
    lassign [$latch getLocation] x y
    incr x_sum $x
    incr y_sum $y
}
set early_repeater [new_clock_cell $block $early_trunk_buf clock_early_repeater $early_trunk_net \
    clock_early_repeater_net [expr {$x_sum / double([llength $early_latches]) / $dbu}] \
    [expr {$y_sum / double([llength $early_latches]) / $dbu}]]
set early_repeater_net [[$early_repeater findITerm Y] getNet]
foreach net [list $early_trunk_net $early_repeater_net] {
    assign_ndr -ndr clock_trunk -net [$net getName]
    hold_net_layers $net $trunk_layers
}
foreach latch $early_latches {
    [$latch findITerm CLK] connect $early_repeater_net
}

# TDO: its inverter on the tck port net, ahead of the chain
$tdo_entry connect $tck_root
global_connect

# ----------------------------------------------------------------------------
# Repair behind the tree
# ----------------------------------------------------------------------------
# The table gates are kept as sized, since repair would take them back
# down to the load of one buffer input
foreach entry $table_gates {
    [lindex $entry 2] setDoNotTouch 1
}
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
report_clock_branches $scan_clock_port clock_tap_* $reports_dir/7_cts.branches.rpt
set margins [lsort -real -index 1 [report_table_margins $macro_master $reports_dir/7_cts.tables.rpt]]
lassign [lindex $margins 0] table margin launch
puts [format "tables: least margin %.1f ps, %s against %s" $margin $table $launch]

save_stage 7_cts
