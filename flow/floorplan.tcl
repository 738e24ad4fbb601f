# ============================================================================
# floorplan.tcl : outline, macro row, pins, rows and taps
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source scripts/design_query.tcl

read_libraries
read_physical_libraries
read_verilog $netlist_file
link_design $design_top
read_constraints
stage_hook floorplan

# ----------------------------------------------------------------------------
# Outline from the synthesized area
# ----------------------------------------------------------------------------
set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1.0e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Height in whole row pairs, width in whole macro steps
set core_area   [expr {($cell_area + $macro_area) / $target_util}]
set table_master [[ord::get_db] findMaster $macro_master]
set table_width [expr {[$table_master getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
set pair_height [expr {2 * $row_height}]
set core_height [expr {round(sqrt($core_area / $aspect_ratio) / $pair_height) * $pair_height}]
set core_width  [expr {round($core_area / $core_height / $macro_x_step) * $macro_x_step}]

# The lane columns and the west band must fit; a smaller netlist widens the
# core at the cost of utilization, and the outline report says so
set row_width [expr {$lane_count * ($table_width + $min_channel + $macro_x_step) + $min_west_band}]
set widened ""
if {$core_width < $row_width} {
    set widened [format ", widened from %.3f um to hold the lane columns" $core_width]
    set core_width  [expr {ceil($row_width / $macro_x_step) * $macro_x_step}]
    set core_height [expr {round($core_width / $aspect_ratio / $pair_height) * $pair_height}]
    puts "floorplan: core widened to [format %.3f $core_width] um for the lane columns"
}
# The last column may end up to one macro step short of the east edge
set column_pitch  [expr {floor(($core_width - $min_west_band - $macro_x_step) / $lane_count / $macro_x_step) * $macro_x_step}]
set channel_width [expr {$column_pitch - $table_width}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

set derivation [format "cells %.1f um2, macros %.1f um2, at %.0f%%: core %.1f um2 -> %.3f x %.3f um (ratio %.3f%s), utilization %.2f%%, column pitch %.3f um, channel %.3f um" \
    $cell_area $macro_area [expr {100 * $target_util}] $core_area $core_width $core_height \
    [expr {$core_width / $core_height}] $widened [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
    $column_pitch $channel_width]
puts "outline: $derivation"
set channel [open $reports_dir/outline.txt w]
puts $channel $derivation
close $channel

initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]

# ----------------------------------------------------------------------------
# Routing tracks
# ----------------------------------------------------------------------------
# M2 carries seven tracks a row, clear of the rails
foreach offset {0.045 0.081 0.117 0.153 0.189 0.225 0.270} {
    make_tracks M2 -x_offset 0.009 -x_pitch 0.036 -y_offset $offset -y_pitch 0.270
}
make_tracks M1 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M3 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.009 -y_pitch 0.036
make_tracks M4 -x_offset 0.009 -x_pitch 0.036 -y_offset 0.012 -y_pitch 0.048
make_tracks M5 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.012 -y_pitch 0.048
make_tracks M6 -x_offset 0.012 -x_pitch 0.048 -y_offset 0.016 -y_pitch 0.064
make_tracks M7 -x_offset 0.016 -x_pitch 0.064 -y_offset 0.016 -y_pitch 0.064
make_tracks M8 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080
make_tracks M9 -x_offset 0.116 -x_pitch 0.080 -y_offset 0.116 -y_pitch 0.080

# ----------------------------------------------------------------------------
# Table rows along the north edge
# ----------------------------------------------------------------------------
# Each lane column holds its channel and, east of it, table A against the
# north edge with table B below. Both keep their pins on the west edge (R0).
# The last column ends within one macro step of the core's east edge.
set core_box   [$block getCoreArea]
set dbu        [$block getDbUnitsPerMicron]
set core_left  [expr {[$core_box xMin] / double($dbu)}]
set core_right [expr {[$core_box xMax] / double($dbu)}]
set core_top   [expr {[$core_box yMax] / double($dbu)}]
set core_bottom [expr {[$core_box yMin] / double($dbu)}]

set tables [find_tables $block $macro_master]
if {[lsort -integer [dict keys $tables]] ne [lsort -integer $column_lanes]} {
    error "floorplan: tables of lanes [lsort -integer [dict keys $tables]], columns planned for $column_lanes"
}
set first  [dict get $tables 0 a]
set macro_width  [expr {[[$first getMaster] getWidth] / double($dbu)}]
set macro_height [expr {[[$first getMaster] getHeight] / double($dbu)}]
set a_y [expr {floor(($core_top - $macro_height) / $macro_y_step) * $macro_y_step}]
set b_y [expr {floor(($a_y - $table_gap - $macro_height) / $macro_y_step) * $macro_y_step}]

set last_x [expr {floor(($core_right - $macro_width) / $macro_x_step) * $macro_x_step}]
set column_count [llength $column_lanes]
set columns [dict create]
for {set index 0} {$index < $column_count} {incr index} {
    set lane [lindex $column_lanes $index]
    set x [expr {$last_x - ($column_count - 1 - $index) * $column_pitch}]
    foreach table {a b} y [list $a_y $b_y] {
        set macro [dict get $tables $lane $table]
        place_macro -macro_name [$macro getName] -location [list $x $y] -orientation R0 -exact
        $macro setPlacementStatus FIRM
    }
    dict set columns $lane [list [expr {$x - $channel_width}] [expr {$x + $macro_width}] [expr {$x - $channel_width}] $x]
}
set west_band_right [lindex [dict get $columns [lindex $column_lanes 0]] 0]
if {$west_band_right - $core_left < $min_west_band} {
    error "floorplan: the lane columns leave [format %.2f [expr {$west_band_right - $core_left}]] um for the west band"
}
puts [format "floorplan: west band %.2f um wide, columns of %.3f um from x %.3f, channel %.3f um, tables at y %.3f and %.3f" \
    [expr {$west_band_right - $core_left}] $column_pitch $west_band_right $channel_width $a_y $b_y]

# ----------------------------------------------------------------------------
# Rows, keep-outs and taps
# ----------------------------------------------------------------------------
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Soft keep-out at each channel mouth, where the table pins' wires fan out.
# The detailed placer may still use it, so taps and endcaps stay legal.
foreach lane [dict keys $columns] {
    lassign [dict get $columns $lane] left right channel_left channel_right
    create_blockage -region [list $channel_left [expr {$b_y - $mouth_depth}] $channel_right $b_y] -soft
}

# The tap command cuts the rows again with a halo of its own, 2 um unless
# told otherwise, which would leave the channels too narrow for the table
# clock gates
tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Table clock gates beside the clock pins
# ----------------------------------------------------------------------------
# Each gate stands at the east end of the highest channel row level with
# its table's clock pin, near the top of that table: table A's at the
# channel's north end, table B's halfway down.
foreach lane [dict keys $columns] {
    lassign [dict get $columns $lane] left right channel_left channel_right
    foreach table {a b} {
        set macro [dict get $tables $lane $table]
        set gate [macro_clock_driver $macro]
        if {$gate eq ""} {
            puts "floorplan: no clock gate drives [$macro getName]"
            continue
        }
        set gate_width [expr {[[$gate getMaster] getWidth] / double($dbu)}]
        set pin_y [expr {[lindex [[$macro findITerm clk] getAvgXY] 2] / double($dbu)}]
        set row [channel_top_row $block $channel_left $channel_right [expr {$pin_y + $row_height}]]
        set row_box [$row getBBox]
        set gate_x [expr {[$row_box xMax] / double($dbu) - 4 * $site_width - $gate_width}]
        set gate_y [expr {[$row_box yMin] / double($dbu)}]
        $gate setOrient [$row getOrient]
        place_cell_at $gate $gate_x $gate_y
        $gate setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers

# South edge: under quad lane j, word j of every read port and result word j
# of write-back port 0, the five pins of one bit side by side for the port
# select; under pair lanes 4 and 5, their result words of write-back port 1
proc place_south_pins {names left right} {
    global pin_layer_ver
    set step [expr {($right - $left - 2.0) / [llength $names]}]
    set x [expr {$left + 1.0 + $step / 2}]
    foreach name [ports_named $names] {
        place_pin -pin_name $name -layer $pin_layer_ver -location [list [format %.3f $x] 0] -force_to_die_boundary
        set x [expr {$x + $step}]
    }
}

foreach lane [dict keys $columns] {
    lassign [dict get $columns $lane] left right
    set names {}
    if {[dict exists $pair_lane_words $lane]} {
        set words [dict get $pair_lane_words $lane]
        for {set bit 0} {$bit < 32} {incr bit} {
            foreach word $words {
                lappend names "wb_data\[[expr {128 + 32 * $word + $bit}]\]"
            }
        }
    } else {
        for {set bit 0} {$bit < 32} {incr bit} {
            for {set port 0} {$port < 4} {incr port} {
                lappend names "rd_data\[[expr {128 * $port + 32 * $lane + $bit}]\]"
            }
            lappend names "wb_data\[[expr {32 * $lane + $bit}]\]"
        }
    }
    place_south_pins $names $left $right
}

# South edge, west end: grant and write-back control
set_io_pin_constraint \
    -pin_names [ports_matching {rd_grant* rd_reg* rd_quad* wb_valid* wb_reg* wb_quad*}] \
    -region bottom:0-[format %.3f $west_band_right]

# West edge: operation port above the clock, usage mask at the south end
set clock_y [expr {$die_height / 2.0}]
set_io_pin_constraint -pin_names [ports_matching {op_valid op_data* op_ready rst_n}] \
    -region left:[format %.3f [expr {$clock_y + 2.0}]]-[format %.3f [expr {$die_height - 4.0}]]
set_io_pin_constraint -pin_names [ports_matching {usage_mask*}] \
    -region left:4-16

# North edge: TAP at the west end, scan pins in chain order along the edge
set_io_pin_constraint -pin_names [ports_matching {tck trst_n tms tdi tdo scan_en}] \
    -region top:0-[format %.3f $west_band_right]
set segment [expr {($core_right - $west_band_right) / $scan_chains}]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set from [expr {$west_band_right + $chain * $segment}]
    set_io_pin_constraint -pin_names [ports_named [list "scan_in\[$chain\]" "scan_out\[$chain\]"]] \
        -region top:[format %.3f $from]-[format %.3f [expr {$from + $segment}]]
}

place_pin -pin_name $scan_clock_port -layer $pin_layer_hor -location [list 0 $clock_y] -force_to_die_boundary
place_pins -hor_layers $pin_layer_hor -ver_layers $pin_layer_ver \
    -min_distance $pin_min_tracks -min_distance_in_tracks -corner_avoidance 2

save_stage 1_floorplan
