# ============================================================================
# spares.tcl : spare groups and revision pairs after global placement
# ============================================================================

source [file join [file dirname [info script]] .. session.tcl]
source scripts/design_query.tcl
source [file join [file dirname [info script]] config.tcl]

load_stage 4_global_place
stage_hook spares
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The west band, each lane's channel beside its tables and the south strip
# under each column, as in the congestion map
set core [$block getCoreArea]
set core_left   [um [$core xMin]]
set core_right  [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top    [um [$core yMax]]
set tables [find_tables $block $macro_master]
set columns [lane_columns $block $tables]
set table_bottom 1e30
dict for {lane pair} $tables {
    set table_bottom [expr {min($table_bottom, [um [[[dict get $pair b] getBBox] yMin]])}]
}

set west_band_right 1e30
set column_order {}
dict for {lane column} $columns {
    set west_band_right [expr {min($west_band_right, [lindex $column 0])}]
    lappend column_order [list [lindex $column 0] $lane]
}
set column_order [lsort -real -index 0 $column_order]

set regions [dict create west [list $core_left $core_bottom $west_band_right $core_top]]
foreach entry $column_order {
    set lane [lindex $entry 1]
    lassign [dict get $columns $lane] left right channel_left channel_right
    dict set regions channel$lane [list $channel_left $table_bottom $channel_right $core_top]
    dict set regions south$lane [list $left $core_bottom $right $table_bottom]
}

# Region of a point: the band west of the first channel, else the column
# whose left edge it has passed, above or below the table rows. Global
# placement leaves a few cells over the tables, which legalization moves
# to the nearest free rows, so such a point goes to the nearer of its
# column's channel and south strip, or of the next column's channel.
proc region_of {x y} {
    global west_band_right column_order table_bottom regions
    if {$x < $west_band_right} {
        return west
    }
    set index 0
    for {set position 0} {$position < [llength $column_order]} {incr position} {
        if {$x >= [lindex $column_order $position 0]} {
            set index $position
        }
    }
    set lane [lindex $column_order $index 1]
    if {$y < $table_bottom} {
        return south$lane
    }
    set choices [list channel$lane south$lane]
    if {$index + 1 < [llength $column_order]} {
        lappend choices channel[lindex $column_order [expr {$index + 1}] 1]
    }
    set best ""
    set best_distance 1e30
    foreach region $choices {
        set distance [hypot_to_box $x $y [dict get $regions $region]]
        if {$distance < $best_distance} {
            set best $region
            set best_distance $distance
        }
    }
    return $best
}

proc hypot_to_box {x y box} {
    lassign $box x0 y0 x1 y1
    set dx [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
    set dy [expr {$y < $y0 ? $y0 - $y : ($y > $y1 ? $y - $y1 : 0.0)}]
    return [expr {hypot($dx, $dy)}]
}

# The nearest point of a region
proc clamp_to {x y box} {
    lassign $box x0 y0 x1 y1
    return [list [expr {min(max($x, $x0), $x1)}] [expr {min(max($y, $y0), $y1)}]]
}

# ----------------------------------------------------------------------------
# Registers and clock gates by clock and region
# ----------------------------------------------------------------------------
set sinks [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDF|DFF|DHL|DLL|ICG)} $master]} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {$clock ni {clk tck}} {
        error "spares: [$inst getName] is clocked from '$clock'"
    }
    lassign [centre_of $inst] x y
    set region [region_of $x $y]
    dict lappend sinks [list $region $clock] [clamp_to $x $y [dict get $regions $region]]
}

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------
# The sinks of each region and clock span a box, which is cut into the
# fewest equal cells whose half diagonal stays within the reach, so that a
# group anywhere near its cell's centre covers every point of the cell,
# wherever legalization later moves a sink. A cell with no sink takes no
# group. Within its cell a group goes where every corner stays in reach and
# the fewest placed cells stand around it, which keeps the groups off the
# crowded gcells. The reach is held a little short of the rule, since
# detailed placement and the lockups move the sinks.
set bin_size 1.08
set crowd [dict create]
foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
    }
    set master [$inst getMaster]
    lassign [centre_of $inst] x y
    set bin [list [expr {int(floor($x / $bin_size))}] [expr {int(floor($y / $bin_size))}]]
    dict set crowd $bin [expr {([dict exists $crowd $bin] ? [dict get $crowd $bin] : 0.0) + \
        [um [$master getWidth]] * [um [$master getHeight]]}]
}

proc crowding {x y} {
    global crowd bin_size spare_crowd_radius
    set reach [expr {int(ceil($spare_crowd_radius / $bin_size))}]
    set column [expr {int(floor($x / $bin_size))}]
    set row [expr {int(floor($y / $bin_size))}]
    set area 0.0
    for {set i [expr {$column - $reach}]} {$i <= $column + $reach} {incr i} {
        for {set j [expr {$row - $reach}]} {$j <= $row + $reach} {incr j} {
            if {[dict exists $crowd [list $i $j]]} {
                set area [expr {$area + [dict get $crowd [list $i $j]]}]
            }
        }
    }
    return $area
}

set place_reach [expr {$spare_reach - $spare_reach_margin}]
set centres {}
foreach key [lsort [dict keys $sinks]] {
    lassign $key region clock
    set points [dict get $sinks $key]
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set x0 [tcl::mathfunc::min {*}$xs]
    set x1 [tcl::mathfunc::max {*}$xs]
    set y0 [tcl::mathfunc::min {*}$ys]
    set y1 [tcl::mathfunc::max {*}$ys]

    # Fewest cells, then the squarest
    set best ""
    for {set across 1} {$across <= 20} {incr across} {
        for {set down 1} {$down <= 40} {incr down} {
            set width [expr {($x1 - $x0) / $across}]
            set height [expr {($y1 - $y0) / $down}]
            if {hypot($width, $height) / 2.0 > $place_reach - $spare_slack} {
                continue
            }
            set score [list [expr {$across * $down}] [expr {abs($width - $height)}]]
            if {$best eq "" || [lindex $score 0] < [lindex $best 0] ||
                ([lindex $score 0] == [lindex $best 0] && [lindex $score 1] < [lindex $best 1])} {
                set best [list {*}$score $across $down $width $height]
            }
            break
        }
    }
    lassign $best count shape across down width height
    lassign [dict get $regions $region] rx0 ry0 rx1 ry1

    for {set i 0} {$i < $across} {incr i} {
        for {set j 0} {$j < $down} {incr j} {
            set cx0 [expr {$x0 + $i * $width}]
            set cy0 [expr {$y0 + $j * $height}]
            set cx1 [expr {$cx0 + $width}]
            set cy1 [expr {$cy0 + $height}]
            set members 0
            foreach point $points {
                lassign $point x y
                if {$x >= $cx0 - 1e-6 && $x <= $cx1 + 1e-6 && $y >= $cy0 - 1e-6 && $y <= $cy1 + 1e-6} {
                    incr members
                }
            }
            if {$members == 0} {
                continue
            }
            set choice ""
            set least 1e30
            for {set x [expr {$rx0 + $spare_margin}]} {$x <= $rx1 - $spare_margin} {set x [expr {$x + $spare_grid}]} {
                for {set y [expr {$ry0 + $spare_margin}]} {$y <= $ry1 - $spare_margin} {set y [expr {$y + $spare_grid}]} {
                    set far 0.0
                    foreach corner [list [list $cx0 $cy0] [list $cx1 $cy0] [list $cx0 $cy1] [list $cx1 $cy1]] {
                        set far [expr {max($far, hypot([lindex $corner 0] - $x, [lindex $corner 1] - $y))}]
                    }
                    if {$far > $place_reach} {
                        continue
                    }
                    set crowd_here [crowding $x $y]
                    if {$crowd_here < $least} {
                        set least $crowd_here
                        set choice [list $x $y]
                    }
                }
            }
            if {$choice eq ""} {
                set choice [clamp_to [expr {($cx0 + $cx1) / 2}] [expr {($cy0 + $cy1) / 2}] \
                    [list [expr {$rx0 + $spare_margin}] [expr {$ry0 + $spare_margin}] \
                          [expr {$rx1 - $spare_margin}] [expr {$ry1 - $spare_margin}]]]
            }
            lappend centres [list $clock $region {*}$choice $members]
        }
    }
}

# ----------------------------------------------------------------------------
# Legal places
# ----------------------------------------------------------------------------
# Fixed cells (taps, table gates and the spares placed so far) as site
# spans by row, so that each group lands on free sites of two rows
set site_dbu [expr {round($site_width * $dbu)}]
set row_dbu [expr {round($row_height * $dbu)}]
set occupied [dict create]

proc occupy {inst} {
    global occupied
    set box [$inst getBBox]
    dict lappend occupied [$box yMin] [list [$box xMin] [$box xMax]]
}

foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
        occupy $inst
    }
}

proc span_free {row_y x0 x1} {
    global occupied
    if {![dict exists $occupied $row_y]} {
        return 1
    }
    foreach span [dict get $occupied $row_y] {
        if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
            return 0
        }
    }
    return 1
}

# Rows by their lower edge, each with its x extent pieces
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_covers {row_y x0 x1} {
    global rows
    if {![dict exists $rows $row_y]} {
        return ""
    }
    foreach piece [dict get $rows $row_y] {
        if {$x0 >= [lindex $piece 0] && $x1 <= [lindex $piece 1]} {
            return [lindex $piece 2]
        }
    }
    return ""
}

# The nearest lower-left corner on the site grid, within the region, where
# each line of masters fits on free sites of consecutive rows
proc find_place {x y lines box} {
    global site_dbu row_dbu dbu core
    lassign $box bx0 by0 bx1 by1
    set widths {}
    foreach line $lines {
        set width 0
        foreach master $line {
            incr width [$master getWidth]
        }
        lappend widths $width
    }
    set span [tcl::mathfunc::max {*}$widths]
    set height [expr {[llength $lines] * $row_dbu}]
    set origin_x [$core xMin]
    set origin_y [$core yMin]
    set want_x [expr {round($x * $dbu) - $span / 2}]
    set want_y [expr {round($y * $dbu) - $height / 2}]
    set best ""
    set best_distance 1e30
    for {set dy -40} {$dy <= 40} {incr dy} {
        set row_y [expr {$origin_y + (($want_y - $origin_y) / $row_dbu + $dy) * $row_dbu}]
        if {$row_y < round($by0 * $dbu) || $row_y + $height > round($by1 * $dbu)} {
            continue
        }
        for {set dx -150} {$dx <= 150} {incr dx} {
            set left [expr {$origin_x + (($want_x - $origin_x) / $site_dbu + $dx) * $site_dbu}]
            if {$left < round($bx0 * $dbu) || $left + $span > round($bx1 * $dbu)} {
                continue
            }
            set distance [expr {hypot($left - $want_x, $row_y - $want_y)}]
            if {$distance >= $best_distance} {
                continue
            }
            set fits 1
            set orients {}
            for {set line 0} {$line < [llength $widths]} {incr line} {
                set line_y [expr {$row_y + $line * $row_dbu}]
                set line_x1 [expr {$left + [lindex $widths $line]}]
                set orient [row_covers $line_y $left $line_x1]
                if {$orient eq "" || ![span_free $line_y $left $line_x1]} {
                    set fits 0
                    break
                }
                lappend orients $orient
            }
            if {$fits} {
                set best [list $left $row_y $orients]
                set best_distance $distance
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
proc net_of {name} {
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
    }
    return $net
}

proc group_lines {rows_spec first_row vt} {
    global db
    set lines [list [lrange $rows_spec 0 [expr {$first_row - 1}]] [lrange $rows_spec $first_row end]]
    set result {}
    foreach line $lines {
        set cells {}
        foreach cell $line {
            lassign $cell kind base flavour
            set flavour [expr {$flavour eq "V" ? $vt : $flavour}]
            set master [$db findMaster ${base}_ASAP7_75t_$flavour]
            if {$master eq "NULL"} {
                error "spares: no cell ${base}_ASAP7_75t_$flavour"
            }
            lappend cells [list $kind $master]
        }
        lappend result $cells
    }
    return $result
}

set scan_enable [[$block findBTerm scan_en] getNet]
set port_nets [dict create clk [[$block findBTerm clk] getNet] tck [[$block findBTerm tck] getNet]]
set counts [dict create clk 0 tck 0]
set report [open $reports_dir/spares.txt w]
puts $report [format "%-16s %-5s %-10s %8s %8s %6s  %s" group clock region x y sinks cells]
set spare_cells 0
set spare_area 0.0

foreach centre $centres {
    lassign $centre clock region x y covered
    set index [dict get $counts $clock]
    dict incr counts $clock
    set group [format "spare_%s_%02d" $clock $index]
    set vt [dict get $spare_vt [expr {$region eq "west" || $clock eq "tck" ? "west" : "lane"}]]
    set lines [group_lines [set spare_rows_$clock] [dict get $spare_first_line $clock] $vt]
    set line_masters [lmap line $lines {lmap cell $line {lindex $cell 1}}]
    set place [find_place $x $y $line_masters [dict get $regions $region]]
    if {$place eq ""} {
        error "spares: no free place for $group near [format {%.2f %.2f} $x $y] in $region"
    }
    lassign $place left row_y orients

    set low [net_of ${group}_low]
    set high ""
    if {$clock eq "tck"} {
        set high [net_of ${group}_high]
    }
    set members {}
    foreach line $lines orient $orients line_index {0 1} {
        set cell_x $left
        foreach cell $line {
            lassign $cell kind master
            set inst [odb::dbInst_create $block $master ${group}_$kind]
            $inst setOrient $orient
            $inst setLocation $cell_x [expr {$row_y + $line_index * $row_dbu}]
            incr cell_x [$master getWidth]
            lappend members $inst
            incr spare_cells
            set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
            foreach iterm [$inst getITerms] {
                if {[$iterm getSigType] in {POWER GROUND}} {
                    continue
                }
                set pin [[$iterm getMTerm] getName]
                if {$kind eq "tielo"} {
                    $iterm connect $low
                } elseif {$kind eq "tiehi"} {
                    $iterm connect $high
                } elseif {$pin eq "CLK"} {
                    $iterm connect [dict get $port_nets $clock]
                } elseif {$pin eq "SE"} {
                    $iterm connect $scan_enable
                } elseif {$pin in {SETN RESETN}} {
                    $iterm connect $high
                } elseif {[$iterm isInputSignal]} {
                    $iterm connect $low
                }
            }
        }
    }

    # Fixed and kept from repair. The flops are kept from repair once the
    # chains are stitched through them, and the stage hook frees them for
    # the tree builder and fixes them again once the tree is built.
    foreach inst $members {
        $inst setPlacementStatus FIRM
        if {![string match *_dff* [$inst getName]]} {
            $inst setDoNotTouch 1
        }
        occupy $inst
    }
    puts $report [format "%-16s %-5s %-10s %8.2f %8.2f %6d  %d" $group $clock $region \
        [um [expr {$left}]] [um $row_y] $covered [llength $members]]
}

# ----------------------------------------------------------------------------
# Revision pairs
# ----------------------------------------------------------------------------
# Beside the TAP, in one row of its region: each bit's driving cell with
# the cell of the other value abutting it, the pairs one site apart
set tap_x 0.0
set tap_y 0.0
set tap_count 0
set revision {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match $revision_pattern $name]} {
        lappend revision $inst
    } elseif {[string match u_tap.* $name]} {
        lassign [centre_of $inst] cx cy
        set tap_x [expr {$tap_x + $cx}]
        set tap_y [expr {$tap_y + $cy}]
        incr tap_count
    }
}
if {[llength $revision] != 8 || $tap_count == 0} {
    error "spares: [llength $revision] revision cells and $tap_count TAP cells found"
}
set pairs {}
for {set bit 0} {$bit < 4} {incr bit} {
    set pair {}
    foreach role {u_drive u_other} {
        set found ""
        foreach inst $revision {
            set plain [string map {\\ {}} [$inst getName]]
            if {[string match "*g_bit\\\[$bit\\\].*.$role" $plain]} {
                set found $inst
            }
        }
        if {$found eq ""} {
            error "spares: no revision cell $role of bit $bit"
        }
        lappend pair $found
    }
    lappend pairs $pair
}
set revision_line {}
foreach pair $pairs {
    lappend revision_line {*}[lmap inst $pair {$inst getMaster}]
}
set gap [$db findMaster FILLERxp5_ASAP7_75t_L]
set padded_line {}
foreach master $revision_line index {0 1 2 3 4 5 6 7} {
    lappend padded_line $master
    if {$index % 2 == 1 && $index < 7} {
        lappend padded_line $gap
    }
}
set tap_x [expr {$tap_x / $tap_count}]
set tap_y [expr {$tap_y / $tap_count}]
set tap_region [region_of $tap_x $tap_y]
set place [find_place {*}[clamp_to $tap_x $tap_y [dict get $regions $tap_region]] [list $padded_line] \
    [dict get $regions $tap_region]]
if {$place eq ""} {
    error "spares: no free place for the revision pairs beside the TAP"
}
lassign $place left row_y orients
set cell_x $left
foreach pair $pairs {
    foreach inst $pair {
        $inst setOrient [lindex $orients 0]
        $inst setLocation $cell_x $row_y
        $inst setPlacementStatus FIRM
        $inst setDoNotTouch 1
        occupy $inst
        incr cell_x [[$inst getMaster] getWidth]
    }
    incr cell_x $site_dbu
}
puts $report [format "revision pairs at %.3f %.3f in %s, beside the TAP's centre %.2f %.2f" [um $left] [um $row_y] \
    $tap_region $tap_x $tap_y]
puts $report [format "groups clk %d tck %d, %d cells, %.2f um2" [dict get $counts clk] [dict get $counts tck] \
    $spare_cells $spare_area]
close $report
puts [format "spares: %d clk and %d tck groups, %d cells, %.2f um2" [dict get $counts clk] [dict get $counts tck] \
    $spare_cells $spare_area]
global_connect

save_stage 4_spares
