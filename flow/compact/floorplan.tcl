# ============================================================================
# floorplan.tcl : compact outline, table rows, pins in release 1.0's order
# ============================================================================

source [file join [file dirname [info script]] .. session.tcl]
source scripts/design_query.tcl
source [file join [file dirname [info script]] config.tcl]

read_libraries
read_physical_libraries
read_verilog $netlist_file
link_design $design_top
read_constraints
stage_hook floorplan

# ----------------------------------------------------------------------------
# Fixed outline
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

set core_width  [expr {$core_steps * $macro_x_step}]
set core_height [expr {$core_row_pairs * 2 * $row_height}]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]

set table_master [[ord::get_db] findMaster $macro_master]
set table_width  [expr {[$table_master getWidth] / double([$block getDbUnitsPerMicron])}]
set column_pitch [expr {floor(($core_width - $min_west_band - $macro_x_step) / $lane_count / $macro_x_step) * $macro_x_step}]
set channel_width [expr {$column_pitch - $table_width}]
if {$channel_width < $min_channel} {
    error "floorplan: channels of [format %.3f $channel_width] um in a core of [format %.3f $core_width] um"
}

set derivation [format "cells %.1f um2, macros %.1f um2 in a fixed core of %d steps by %d row pairs: %.3f x %.3f um (ratio %.3f), die %.3f x %.3f um (%.1f um2), starting utilization %.2f%%, column pitch %.3f um, channel %.3f um" \
    $cell_area $macro_area $core_steps $core_row_pairs $core_width $core_height [expr {$core_width / $core_height}] \
    $die_width $die_height [expr {$die_width * $die_height}] [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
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
# As in release 1.0: in each lane column the channel, then table A against
# the north edge with table B one gap below, both R0 with their pins facing
# the channel. The last column ends within one macro step of the east edge.
set core_box    [$block getCoreArea]
set dbu         [$block getDbUnitsPerMicron]
set core_left   [expr {[$core_box xMin] / double($dbu)}]
set core_right  [expr {[$core_box xMax] / double($dbu)}]
set core_top    [expr {[$core_box yMax] / double($dbu)}]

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

# Soft keep-out at each channel mouth, where the table pins' wires fan out
foreach lane [dict keys $columns] {
    lassign [dict get $columns $lane] left right channel_left channel_right
    create_blockage -region [list $channel_left [expr {$b_y - $mouth_depth}] $channel_right $b_y] -soft
}

tapcell -tapcell_master $tap_master -endcap_master $tap_master -distance $tap_distance \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# ----------------------------------------------------------------------------
# Table clock gates beside the clock pins
# ----------------------------------------------------------------------------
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
        # The narrower channels put a tap on some of these spots, and the
        # gate then stands just west of it
        foreach inst [$block getInsts] {
            set box [$inst getBBox]
            if {[string match TAP* [[$inst getMaster] getName]] && [$box yMin] == [$row_box yMin] &&
                [$box xMax] > $gate_x * $dbu && [$box xMin] < ($gate_x + $gate_width) * $dbu} {
                set gate_x [expr {[$box xMin] / double($dbu) - $site_width - $gate_width}]
            }
        }
        $gate setOrient [$row getOrient]
        place_cell_at $gate $gate_x $gate_y
        $gate setPlacementStatus FIRM
    }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
set_routing_layers -signal $signal_layers -clock $clock_layers

# Release 1.0's pins by edge, each with its place along the edge in um
if {![file readable $released_floorplan]} {
    error "floorplan: cannot read release 1.0's floorplan $released_floorplan"
}
set source [open $released_floorplan]
set released_text [read $source]
close $source
if {![regexp {DIEAREA \( 0 0 \) \( (\d+) (\d+) \)} $released_text -> old_die_x old_die_y]} {
    error "floorplan: no die in $released_floorplan"
}
set released_pins [dict create]
foreach {match name x y} [regexp -all -inline {\n\s*- (\S+) \+ NET [^;]*?\+ (?:PLACED|FIXED) \( (\d+) (\d+) \) \S+ ;} $released_text] {
    set name [string map {\\ {}} $name]
    if {$x < 100} {
        dict set released_pins $name [list left [expr {$y / double($dbu)}]]
    } elseif {$y < 100} {
        dict set released_pins $name [list bottom [expr {$x / double($dbu)}]]
    } elseif {$y > $old_die_y - 100} {
        dict set released_pins $name [list top [expr {$x / double($dbu)}]]
    } else {
        dict set released_pins $name [list right [expr {$y / double($dbu)}]]
    }
}
if {[dict size $released_pins] != [llength [$block getBTerms]]} {
    error "floorplan: [dict size $released_pins] pins in $released_floorplan, [llength [$block getBTerms]] ports here"
}

# Release 1.0's landmarks along the edges: its west band and column pitch
set old_core_right [expr {$old_die_x / double($dbu) - $core_margin}]
set old_core_width [expr {$old_core_right - $core_margin}]
set old_pitch [expr {floor(($old_core_width - 20.0 - $macro_x_step) / $lane_count / $macro_x_step) * $macro_x_step}]
set old_last_x [expr {floor(($old_core_right - $macro_width) / $macro_x_step) * $macro_x_step}]
set old_west_band_right [expr {$old_last_x - ($column_count - 1) * $old_pitch - ($old_pitch - $macro_width)}]
set old_clock_y [expr {$old_die_y / double($dbu) / 2.0}]
set clock_y [expr {$die_height / 2.0}]

# One group of pins in release 1.0's order along its edge. Places are
# mapped linearly from the old stretch onto the new one, put on the layer's
# tracks, and then pushed apart to three tracks, forward and if needed back
# from the stretch's end, so the order never changes.
set pin_pitch [expr {$pin_min_tracks * 0.048}]
proc place_group {names old_low old_high new_low new_high} {
    global released_pins pin_layer_hor pin_layer_ver pin_pitch die_height
    set entries {}
    foreach name $names {
        lappend entries [list [lindex [dict get $released_pins $name] 1] $name]
    }
    set entries [lsort -real -index 0 $entries]
    set scale [expr {($new_high - $new_low) / ($old_high - $old_low)}]
    set places {}
    foreach entry $entries {
        set place [expr {$new_low + ([lindex $entry 0] - $old_low) * $scale}]
        lappend places [expr {round(($place - 0.012) / 0.048) * 0.048 + 0.012}]
    }
    for {set index 1} {$index < [llength $places]} {incr index} {
        set least [expr {[lindex $places [expr {$index - 1}]] + $pin_pitch}]
        if {[lindex $places $index] < $least} {
            lset places $index $least
        }
    }
    if {[lindex $places end] > $new_high} {
        lset places end [expr {floor(($new_high - 0.012) / 0.048) * 0.048 + 0.012}]
        for {set index [expr {[llength $places] - 2}]} {$index >= 0} {incr index -1} {
            set most [expr {[lindex $places [expr {$index + 1}]] - $pin_pitch}]
            if {[lindex $places $index] > $most} {
                lset places $index $most
            }
        }
    }
    if {[lindex $places 0] < $new_low - 1e-6} {
        error "floorplan: [llength $names] pins do not fit between [format %.3f $new_low] and [format %.3f $new_high] um"
    }
    foreach entry $entries place $places {
        set name [lindex $entry 1]
        set side [lindex [dict get $released_pins $name] 0]
        if {$side in {bottom top}} {
            set location [list [format %.3f $place] [expr {$side eq "top" ? $::die_height : 0}]]
            place_pin -pin_name $name -layer $pin_layer_ver -location $location -force_to_die_boundary
        } else {
            place_pin -pin_name $name -layer $pin_layer_hor -location [list 0 [format %.3f $place]] -force_to_die_boundary
        }
    }
    return [llength $names]
}

proc released_on {side patterns} {
    global released_pins
    set names {}
    dict for {name entry} $released_pins {
        if {[lindex $entry 0] ne $side} {
            continue
        }
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                lappend names $name
                break
            }
        }
    }
    return $names
}

# South edge: each lane column's read and write-back words, mapped from
# release 1.0's column onto this one
set placed 0
foreach lane $column_lanes {
    lassign [dict get $columns $lane] left right
    set index [lsearch $column_lanes $lane]
    set old_left [expr {$old_west_band_right + $index * $old_pitch}]
    set old_right [expr {$old_left + $old_pitch}]
    set names {}
    foreach name [released_on bottom {rd_data* wb_data*}] {
        set x [lindex [dict get $released_pins $name] 1]
        if {$x >= $old_left && $x < $old_right} {
            lappend names $name
        }
    }
    incr placed [place_group $names $old_left $old_right $left [expr {$left + $column_pitch}]]
}

# South edge, west band: grant and write-back control, packed against the
# band's east end as in release 1.0
set names [released_on bottom {rd_grant* rd_reg* rd_quad* wb_valid* wb_reg* wb_quad*}]
incr placed [place_group $names 0.0 $old_west_band_right [expr {$west_band_right - $old_west_band_right}] $west_band_right]

# West edge: the clock at the middle, the usage mask at the south end, the
# operation port above the clock
place_pin -pin_name $scan_clock_port -layer $pin_layer_hor -location [list 0 $clock_y] -force_to_die_boundary
incr placed
incr placed [place_group [released_on left {usage_mask*}] 4.0 16.0 4.0 16.0]
incr placed [place_group [released_on left {op_valid op_data* op_ready rst_n}] \
    [expr {$old_clock_y + 2.0}] [expr {$old_die_y / double($dbu) - 4.0}] [expr {$clock_y + 2.0}] [expr {$die_height - 4.0}]]

# North edge: TAP and scan_en against the west band's east end, then each
# chain's pins in the stretch of its chain
incr placed [place_group [released_on top {tck trst_n tms tdi tdo scan_en}] \
    0.0 $old_west_band_right [expr {$west_band_right - $old_west_band_right}] $west_band_right]
incr placed [place_group [released_on top {scan_in* scan_out*}] $old_west_band_right $old_core_right \
    $west_band_right $core_right]

if {$placed != [dict size $released_pins]} {
    error "floorplan: $placed of [dict size $released_pins] pins placed"
}
puts "floorplan: $placed pins on release 1.0's edges in its order"

save_stage 1_floorplan
