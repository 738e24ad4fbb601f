# ============================================================================
# check_floorplan.tcl : layout against the floorplan and scan targets
# ============================================================================

set script_dir [file dirname [info script]]
source [file join $script_dir .. flow config.tcl]
source [file join $script_dir design_query.tcl]
source [file join $script_dir scan.tcl]

set failures 0
set results {}
proc record {name passed detail} {
    global failures results
    lappend results [list $name [expr {$passed ? "pass" : "FAIL"}] $detail]
    if {!$passed} {
        incr failures
    }
}

# A fault found exits 1, and a check that cannot run exits 2
proc give_up {message} {
    puts "floorplan check: cannot run: $message"
    exit 2
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc near {value target tolerance} {
    return [expr {abs($value - $target) <= $tolerance}]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
if {![info exists ::env(CHECK_DEF)] || ![file readable $::env(CHECK_DEF)]} {
    give_up "cannot read the layout ([expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : {CHECK_DEF unset}}])"
}
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]
# A routed layout is checked as a placed one, with its tree's buffers
# between each table and its clock gate
if {$stage ni {floorplan placed routed}} {
    give_up "unknown stage $stage"
}
# A layout made again in an earlier release's floorplan is held to that
# release's final DEF
set reference [expr {[info exists ::env(CHECK_REFERENCE_DEF)] ? $::env(CHECK_REFERENCE_DEF) : ""}]
if {$reference ne "" && ![file readable $reference]} {
    give_up "cannot read the reference layout $reference"
}
# A later release's settings over release 1.0's
set settings [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : ""}]
if {$settings ne ""} {
    if {![file readable $settings]} {
        give_up "cannot read the settings $settings"
    }
    if {[catch {source $settings} message]} {
        give_up "cannot read the settings $settings: $message"
    }
}
set fixed_core [expr {[info exists core_steps] && [info exists core_row_pairs]}]
# Spare cells, by instance name, are counted apart in the utilization,
# density and chain records. They are added after global placement, so a
# floorplan holds none, and a later stage must hold some.
set spare_pattern [expr {[info exists ::env(CHECK_SPARES)] ? $::env(CHECK_SPARES) : ""}]
foreach lef [concat [list $tech_lef] $cell_lefs [list $macro_lef]] {
    if {[catch {read_lef $lef} message]} {
        give_up "cannot read $lef: $message"
    }
}
if {[catch {read_def $::env(CHECK_DEF)} message]} {
    give_up "cannot read $::env(CHECK_DEF): $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    give_up "no design in $::env(CHECK_DEF)"
}
# A test case alters the design here, to show that the checks catch it
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    if {[catch {source $::env(CHECK_CASE)} message]} {
        give_up "test case $::env(CHECK_CASE): $message"
    }
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_left   [um [$core xMin]]
set core_right  [um [$core xMax]]
set core_bottom [um [$core yMin]]
set core_top    [um [$core yMax]]
set die_width   [um [$die dx]]
set die_height  [um [$die dy]]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set ratio [expr {($core_right - $core_left) / ($core_top - $core_bottom)}]
record outline_ratio [near $ratio $aspect_ratio 0.02] [format "core %.3f x %.3f um, ratio %.3f" \
    [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] $ratio]

# A fixed core is exactly its macro steps by its row pairs, inside the
# core margin
if {$fixed_core} {
    set dbu [$block getDbUnitsPerMicron]
    set fixed_width [expr {round($core_steps * $macro_x_step * $dbu)}]
    set fixed_height [expr {round($core_row_pairs * 2 * $row_height * $dbu)}]
    set margin [expr {round($core_margin * $dbu)}]
    set core_faults {}
    if {[$core dx] != $fixed_width || [$core dy] != $fixed_height} {
        lappend core_faults [format "core %.3f x %.3f um, not %.3f x %.3f um" [um [$core dx]] [um [$core dy]] \
            [um $fixed_width] [um $fixed_height]]
    }
    set margins [list [expr {[$core xMin] - [$die xMin]}] [expr {[$core yMin] - [$die yMin]}] \
        [expr {[$die xMax] - [$core xMax]}] [expr {[$die yMax] - [$core yMax]}]]
    if {[lsort -unique $margins] ne [list $margin]} {
        lappend core_faults "core [join [lmap value $margins {format %.3f [um $value]}] {, }] um in from the west,\
            south, east and north die edges, not [format %.3f $core_margin]"
    }
    record fixed_core [expr {[llength $core_faults] == 0}] [expr {[llength $core_faults] ? [join $core_faults {; }] : \
        [format "%d macro steps by %d row pairs, %.3f x %.3f um, die %.3f x %.3f um" $core_steps $core_row_pairs \
            [um $fixed_width] [um $fixed_height] $die_width $die_height]}]
}

set cell_area 0.0
set macro_area 0.0
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
        if {$spare_pattern ne "" && [string match $spare_pattern [$inst getName]]} {
            incr spare_count
            set spare_area [expr {$spare_area + $area}]
        }
    }
}
if {$spare_pattern ne "" && $stage ne "floorplan" && $spare_count == 0} {
    give_up "no cell matches the spare pattern $spare_pattern"
}
set spare_note [expr {$spare_pattern eq "" ? "" : [format ", %d spare cells of %.1f um2 included" $spare_count $spare_area]}]
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
# A netlist too small for the lane columns at the target gets the narrowest
# core that holds them, and the check says so
if {$stage eq "floorplan" && !$fixed_core} {
    set table_width [um [[[ord::get_db] findMaster $macro_master] getWidth]]
    set row_width [expr {$lane_count * ($table_width + $min_channel + $macro_x_step) + $min_west_band}]
    set widened [expr {$utilization < $target_util && $core_right - $core_left <= $row_width + $macro_x_step}]
    record start_utilization [expr {[near $utilization $target_util 0.01] || $widened}] \
        [format "%.2f%% of the core, target %.0f%%%s" [expr {100 * $utilization}] [expr {100 * $target_util}] \
            [expr {$widened ? ", core widened to hold the lane columns" : ""}]]
} elseif {$stage eq "floorplan"} {
    record start_utilization 1 [format "%.2f%% of the fixed core, reported, not targeted" [expr {100 * $utilization}]]
} else {
    record placed_utilization [expr {$utilization <= $max_util_pct / 100.0}] \
        [format "%.2f%% of the core, limit %g%%%s" [expr {100 * $utilization}] $max_util_pct $spare_note]
}

# Density beside the tables: standard cells over the core less every table
# and its halo. Only a later release's settings report it, so the earlier
# releases' records stay as they were.
if {$stage in {placed routed} && $settings ne ""} {
    set halo_width [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set kept {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend kept [list [expr {max([$box xMin] - $halo_width, [$core xMin])}] \
                [expr {max([$box yMin] - $halo_width, [$core yMin])}] \
                [expr {min([$box xMax] + $halo_width, [$core xMax])}] \
                [expr {min([$box yMax] + $halo_width, [$core yMax])}]]
        }
    }
    # Halos of stacked tables overlap, so the kept area is their union,
    # summed strip by strip between the boxes' west and east edges
    set edges [lsort -integer -unique [concat {*}[lmap box $kept {list [lindex $box 0] [lindex $box 2]}]]]
    set kept_area 0
    foreach west [lrange $edges 0 end-1] east [lrange $edges 1 end] {
        set spans [lsort -integer -index 0 [lmap box $kept {
            if {[lindex $box 0] > $west || [lindex $box 2] < $east || [lindex $box 1] >= [lindex $box 3]} {
                continue
            }
            list [lindex $box 1] [lindex $box 3]
        }]]
        set covered 0
        set reached ""
        foreach span $spans {
            lassign $span low high
            if {$reached eq "" || $low > $reached} {
                incr covered [expr {$high - $low}]
                set reached $high
            } elseif {$high > $reached} {
                incr covered [expr {$high - $reached}]
                set reached $high
            }
        }
        incr kept_area [expr {($east - $west) * $covered}]
    }
    set room [expr {$core_area - $kept_area / double([$block getDbUnitsPerMicron]) ** 2}]
    if {$room <= 0} {
        give_up "the tables and their halos leave no room in the core"
    }
    record density_beside_tables 1 [format "%.2f%% of the %.1f um2 beside the tables and halos, %.1f um2 of cells%s" \
        [expr {100 * $cell_area / $room}] $room $cell_area \
        [expr {$spare_pattern eq "" ? "" : [format ", %.2f%% without the spares" \
            [expr {100 * ($cell_area - $spare_area) / $room}]]}]]
}

# ----------------------------------------------------------------------------
# Table rows
# ----------------------------------------------------------------------------
# In every lane column table A stands against the north edge and table B
# below it, one gap apart, both R0 with their pins facing the channel to the west.
# The columns run in the planned lane order, one pitch apart, with channels
# of at least the minimum width.
if {[catch {find_tables $block $macro_master} tables]} {
    record macros 0 $tables
    set tables {}
}
set dbu [$block getDbUnitsPerMicron]
set y_step [expr {round($macro_y_step * $dbu)}]
set x_step [expr {round($macro_x_step * $dbu)}]
set row_faults {}
if {[lsort -integer [dict keys $tables]] ne [lsort -integer $column_lanes]} {
    lappend row_faults "tables of lanes [lsort -integer [dict keys $tables]], not of $column_lanes"
}
set order {}
dict for {lane pair} $tables {
    foreach table {a b} {
        if {![dict exists $pair $table]} {
            lappend row_faults "lane $lane has no table $table"
            continue
        }
        set inst [dict get $pair $table]
        set box [$inst getBBox]
        if {[$inst getOrient] ne "R0"} {
            lappend row_faults "lane $lane table $table is [$inst getOrient], not R0"
        }
        if {[$box yMin] % $y_step != 0 || [$box xMin] % $x_step != 0} {
            lappend row_faults "lane $lane table $table is off the macro step"
        }
        if {![$inst isFixed]} {
            lappend row_faults "lane $lane table $table is not fixed"
        }
    }
    if {![dict exists $pair a] || ![dict exists $pair b]} {
        continue
    }
    set a_box [[dict get $pair a] getBBox]
    set b_box [[dict get $pair b] getBBox]
    if {![near [um [$a_box yMax]] $core_top [um $y_step]]} {
        lappend row_faults "lane $lane table a ends [format %.3f [expr {$core_top - [um [$a_box yMax]]}]] um below the core"
    }
    set gap [um [expr {[$a_box yMin] - [$b_box yMax]}]]
    if {$gap < $table_gap || $gap > $table_gap + [um $y_step] || [$b_box xMin] != [$a_box xMin]} {
        lappend row_faults "lane $lane table b is not [format %.3f $table_gap] um below table a"
    }
    lappend order [list [um [$a_box xMin]] $lane]
}
set order [lsort -real -index 0 $order]
if {[lsearch -all -inline -index 1 -subindices $order *] ne $column_lanes} {
    lappend row_faults "columns run [lsearch -all -inline -index 1 -subindices $order *] from west to east, not $column_lanes"
}
set columns {}
if {[llength $order] >= 2} {
    set columns [lane_columns $block $tables]
    set pitches {}
    foreach west [lrange $order 0 end-1] east [lrange $order 1 end] {
        lappend pitches [expr {[lindex $east 0] - [lindex $west 0]}]
    }
    set pitch [tcl::mathfunc::min {*}$pitches]
    if {[tcl::mathfunc::max {*}$pitches] - $pitch > 0.001} {
        lappend row_faults "column pitches from [format %.3f $pitch] to [format %.3f [tcl::mathfunc::max {*}$pitches]] um"
    }
    set channel [expr {$pitch - [um [[[ord::get_db] findMaster $macro_master] getWidth]]}]
    if {$channel < $min_channel} {
        lappend row_faults "channels of [format %.3f $channel] um"
    }
    set east_margin [expr {$core_right - [lindex [dict get $columns [lindex $order end 1]] 1]}]
    if {$east_margin < 0 || $east_margin > $macro_x_step} {
        lappend row_faults "the last column ends [format %.3f $east_margin] um from the east edge"
    }
    set west_band [expr {[lindex [dict get $columns [lindex $order 0 1]] 0] - $core_left}]
    if {$west_band < $min_west_band} {
        lappend row_faults "a west band of [format %.3f $west_band] um"
    }
}
record table_rows [expr {[llength $row_faults] == 0}] \
    [expr {[llength $row_faults] ? [join [lrange $row_faults 0 3] {; }] : [format "%d lanes in columns %s, pitch %.3f um, channel %.3f um, west band %.3f um" \
        [dict size $tables] $column_lanes $pitch $channel $west_band]}]

# Each table's clock gate stands at the north end of its channel
set gate_faults {}
dict for {lane pair} $tables {
    dict for {table macro} $pair {
        set gate [macro_clock_driver $macro]
        while {$stage eq "routed" && $gate ne "" && [string match BUF* [[$gate getMaster] getName]]} {
            set input [[$gate findITerm A] getNet]
            set gate ""
            foreach iterm [$input getITerms] {
                if {[$iterm isOutputSignal]} {
                    set gate [$iterm getInst]
                }
            }
        }
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            lappend gate_faults "lane $lane table $table has no clock gate of its own"
            continue
        }
        set pin_y [um [lindex [[$macro findITerm clk] getAvgXY] 2]]
        set gate_y [um [lindex [$gate getLocation] 1]]
        if {abs($pin_y - $gate_y) > 5.0} {
            lappend gate_faults "lane $lane table $table gate [format %.1f [expr {abs($pin_y - $gate_y)}]] um from the clock pin"
        }
    }
}
record table_clock_gates [expr {[llength $gate_faults] == 0}] \
    [expr {[llength $gate_faults] ? [join $gate_faults {; }] : "each within 5 um of its table's clock pin"}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------
set halo [expr {round(($macro_halo - 0.01) * $dbu)}]
set intruders {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    dict for {lane pair} $tables {
        dict for {table macro} $pair {
            set macro_box [$macro getBBox]
            if {[$box xMax] > [$macro_box xMin] - $halo && [$box xMin] < [$macro_box xMax] + $halo &&
                [$box yMax] > [$macro_box yMin] - $halo && [$box yMin] < [$macro_box yMax] + $halo} {
                lappend intruders [$inst getName]
            }
        }
    }
}
record macro_halo [expr {[llength $intruders] == 0}] \
    [expr {[llength $intruders] ? "[llength $intruders] cells, first [lindex $intruders 0]" : "[format %.2f $macro_halo] um kept free around each table"}]

set mouths 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr mouths
    }
}
record channel_mouths [expr {$mouths >= $lane_count}] "$mouths soft blockages"

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------
proc pin_side {bterm} {
    global die_width die_height
    set box [$bterm getBBox]
    set x [expr {([um [$box xMin]] + [um [$box xMax]]) / 2}]
    set y [expr {([um [$box yMin]] + [um [$box yMax]]) / 2}]
    set distances [list [list left $x] [list right [expr {$die_width - $x}]] \
        [list bottom $y] [list top [expr {$die_height - $y}]]]
    return [list [lindex [lsort -real -index 1 $distances] 0 0] $x $y]
}

set west_band_right $core_left
if {[llength $columns] > 0} {
    set west_band_right [tcl::mathfunc::min {*}[lmap {lane column} $columns {lindex $column 0}]]
}
set pin_faults {}
set layer_faults {}
set top_level [[[$block getDataBase] getTech] findLayer $top_signal]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    if {[llength [$bterm getBPins]] == 0} {
        lappend pin_faults "$name has no pin"
        continue
    }
    lassign [pin_side $bterm] side x y
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > [$top_level getRoutingLevel]} {
                lappend layer_faults "$name on [[$box getTechLayer] getName]"
            }
        }
    }
    set expected ""
    set where 1
    if {[regexp {^rd_data\[(\d+)\]$} $name -> bit]} {
        set expected bottom
        set lane [expr {($bit % 128) / 32}]
    } elseif {[regexp {^wb_data\[(\d+)\]$} $name -> bit] && $bit < 128} {
        set expected bottom
        set lane [expr {$bit / 32}]
    } elseif {[regexp {^wb_data\[(\d+)\]$} $name -> bit]} {
        set expected bottom
        set lane ""
        dict for {pair_lane words} $pair_lane_words {
            if {($bit - 128) / 32 in $words} {
                set lane $pair_lane
            }
        }
        if {$lane eq ""} {
            set lane none
        }
    } else {
        set lane ""
    }
    if {$lane ne ""} {
        set where 0
        if {[dict exists $columns $lane]} {
            lassign [dict get $columns $lane] left right
            set where [expr {$x >= $left && $x <= $right}]
        }
    } elseif {[regexp {^(rd_grant|rd_reg|rd_quad|wb_valid|wb_reg|wb_quad)} $name]} {
        set expected bottom
        set where [expr {$x <= $west_band_right}]
    } elseif {$name eq "clk"} {
        set expected left
        set where [near $y [expr {$die_height / 2}] 2.0]
    } elseif {[regexp {^usage_mask} $name]} {
        set expected left
        set where [expr {$y <= $die_height / 4}]
    } elseif {[regexp {^(op_valid|op_data|op_ready|rst_n)} $name]} {
        set expected left
    } elseif {[regexp {^(scan_|tck|trst_n|tms|tdi|tdo)} $name]} {
        set expected top
    }
    if {$expected eq ""} {
        lappend pin_faults "$name has no planned side"
    } elseif {$side ne $expected || !$where} {
        lappend pin_faults [format "%s on %s at (%.2f, %.2f)" $name $side $x $y]
    }
}
record pin_sides [expr {[llength $pin_faults] == 0}] \
    [expr {[llength $pin_faults] ? "[llength $pin_faults] misplaced, first [lindex $pin_faults 0]" : "every port on its planned edge and stretch"}]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set tech [[$block getDataBase] getTech]
set configured_top [lindex [split $signal_layers -] 1]
set clock_top [lindex [split $clock_layers -] 1]
foreach layer_name [list $configured_top $clock_top] {
    if {[[$tech findLayer $layer_name] getRoutingLevel] > [$top_level getRoutingLevel]} {
        lappend layer_faults "the flow routes up to $layer_name"
    }
}
set block_top [$block getMaxRoutingLayer]
if {$block_top > 0 && $block_top > [$top_level getRoutingLevel]} {
    lappend layer_faults "the layout allows routing up to level $block_top"
}
# Signal wiring above the top layer, read from the DEF's NETS section
set high_layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > [$top_level getRoutingLevel]} {
        lappend high_layers [$layer getName]
    }
}
set high_wires 0
set channel [open $::env(CHECK_DEF)]
set in_nets 0
while {[gets $channel line] >= 0} {
    if {[string match "NETS *" $line]} {
        set in_nets 1
    } elseif {[string match "END NETS*" $line]} {
        break
    } elseif {$in_nets && [regexp {(?:ROUTED|NEW)\s+(\S+)} $line -> layer] && $layer in $high_layers} {
        incr high_wires
    }
}
close $channel
if {$high_wires > 0} {
    lappend layer_faults "$high_wires signal wires routed above $top_signal"
}
record routing_layers [expr {[llength $layer_faults] == 0}] \
    [expr {[llength $layer_faults] ? [join [lrange $layer_faults 0 4] {; }] : "signals, clocks and pins on $top_signal or below"}]

# ----------------------------------------------------------------------------
# Reference outline and pins
# ----------------------------------------------------------------------------
# Pin shapes of a DEF are relative to the pin's place and turned by its
# orientation
proc placed_shape {layer x0 y0 x1 y1 x y orient} {
    set corners {}
    foreach {px py} [list $x0 $y0 $x1 $y1] {
        lassign [dict get [dict create \
            N  [list $px $py]   S  [list [expr {-$px}] [expr {-$py}]] \
            W  [list [expr {-$py}] $px]   E  [list $py [expr {-$px}]] \
            FN [list [expr {-$px}] $py]   FS [list $px [expr {-$py}]] \
            FW [list $py $px]   FE [list [expr {-$py}] [expr {-$px}]]] $orient] turned_x turned_y
        lappend corners [expr {$turned_x + $x}] [expr {$turned_y + $y}]
    }
    lassign $corners ax ay bx by
    return [list $layer [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

# Units, die, core and pins of a DEF, read from its text up to the end of
# its PINS section. Rows give the core, as they do in the database.
proc read_reference {path} {
    set units ""
    set die {}
    set core {}
    set stated ""
    set text ""
    set in_pins 0
    set channel [open $path]
    while {[gets $channel line] >= 0} {
        if {$in_pins} {
            if {[regexp {^\s*END\s+PINS} $line]} {
                set in_pins 2
                break
            }
            append text " " $line
        } elseif {[regexp {^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;} $line -> units]} {
        } elseif {[regexp {^\s*DIEAREA\s+(.*);} $line -> points]} {
            set die [regexp -all -inline -- {-?\d+} $points]
        } elseif {[regexp {^\s*ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)} \
                $line -> site_name x y across up step_x step_y]} {
            set site NULL
            foreach library [[ord::get_db] getLibs] {
                if {[set site [$library findSite $site_name]] ne "NULL"} {
                    break
                }
            }
            if {$site eq "NULL"} {
                give_up "no site $site_name of $path in the libraries"
            }
            set right [expr {$x + ($across - 1) * $step_x + [$site getWidth]}]
            set top [expr {$y + ($up - 1) * $step_y + [$site getHeight]}]
            if {[llength $core] == 0} {
                set core [list $x $y $right $top]
            } else {
                lassign $core left bottom old_right old_top
                set core [list [expr {min($left, $x)}] [expr {min($bottom, $y)}] \
                    [expr {max($old_right, $right)}] [expr {max($old_top, $top)}]]
            }
        } elseif {[regexp {^\s*PINS\s+(\d+)\s*;} $line -> stated]} {
            set in_pins 1
        }
    }
    close $channel
    if {$units eq "" || [llength $die] != 4 || [llength $core] != 4 || $in_pins != 2} {
        give_up "$path lacks its units, a rectangular die, rows or a PINS section"
    }

    set pins [dict create]
    foreach statement [split $text ";"] {
        set statement [string trim [regsub -all {\s+} $statement " "]]
        if {$statement eq ""} {
            continue
        }
        set clauses [lmap clause [split [string map {" + " "\x1f"} $statement] "\x1f"] {string trim $clause}]
        if {![regexp {^- (\S+)$} [lindex $clauses 0] -> name]} {
            give_up "cannot read the pin '[string range $statement 0 60]' of $path"
        }
        set name [string map {\\ {}} $name]
        set use SIGNAL
        set boxes {}
        set shapes {}
        set place {}
        foreach clause [concat [lrange $clauses 1 end] PORT] {
            if {[regexp {^USE (\S+)$} $clause -> use] || [regexp {^(NET|DIRECTION) \S+$|^SPECIAL$} $clause]} {
                continue
            }
            if {[regexp {^LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)$} $clause -> layer x0 y0 x1 y1]} {
                lappend shapes [list $layer $x0 $y0 $x1 $y1]
            } elseif {[regexp {^(?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (N|S|E|W|FN|FS|FE|FW)$} $clause -> x y orient]} {
                set place [list $x $y $orient]
            } elseif {$clause eq "PORT"} {
                if {[llength $shapes] > 0 && [llength $place] == 0} {
                    give_up "pin $name of $path is not placed"
                }
                foreach shape $shapes {
                    lappend boxes [placed_shape {*}$shape {*}$place]
                }
                set shapes {}
                set place {}
            } else {
                give_up "cannot read '$clause' of pin $name in $path"
            }
        }
        dict set pins $name [list $use [lsort $boxes]]
    }
    if {[dict size $pins] != $stated} {
        give_up "$path states $stated pins, [dict size $pins] were read"
    }
    return [dict create units $units die $die core $core pins $pins]
}

proc box_text {box} {
    return [join [lmap value $box {format %.3f [um $value]}] " "]
}

if {$reference ne ""} {
    set released [read_reference $reference]
    set reference_name [file tail $reference]
    if {[dict get $released units] != [$block getDbUnitsPerMicron]} {
        give_up "$reference counts [dict get $released units] units a micron, the layout [$block getDbUnitsPerMicron]"
    }
    set outline_faults {}
    foreach {area rect} [list die $die core $core] {
        set here [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {$here ne [dict get $released $area]} {
            lappend outline_faults "$area ([box_text $here]) against ([box_text [dict get $released $area]]) um"
        }
    }
    record reference_outline [expr {[llength $outline_faults] == 0}] \
        [expr {[llength $outline_faults] ? [join $outline_faults {; }] : "die and core as in $reference_name"}]

    # The floorplan has no supply pins yet, since the power grid stage makes
    # them
    set layout_pins [dict create]
    foreach bterm [$block getBTerms] {
        set boxes {}
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        dict set layout_pins [$bterm getName] [lsort $boxes]
    }
    set reference_faults {}
    set compared 0
    set supply_later 0
    dict for {name entry} [dict get $released pins] {
        lassign $entry use boxes
        if {![dict exists $layout_pins $name]} {
            if {$stage eq "floorplan" && $use in {POWER GROUND}} {
                incr supply_later
            } else {
                lappend reference_faults "$name is missing"
            }
            continue
        }
        set here [dict get $layout_pins $name]
        incr compared
        if {$here eq $boxes} {
            continue
        }
        if {[llength $here] == 1 && [llength $boxes] == 1} {
            lappend reference_faults [format "%s on %s at (%s), not on %s at (%s)" $name \
                [lindex $here 0 0] [box_text [lrange [lindex $here 0] 1 end]] \
                [lindex $boxes 0 0] [box_text [lrange [lindex $boxes 0] 1 end]]]
        } else {
            lappend reference_faults "$name has [llength $here] shapes that differ from its [llength $boxes]"
        }
    }
    foreach name [dict keys $layout_pins] {
        if {![dict exists [dict get $released pins] $name]} {
            lappend reference_faults "$name is not in $reference_name"
        }
    }
    record reference_pins [expr {[llength $reference_faults] == 0}] [expr {[llength $reference_faults] ? \
        "[llength $reference_faults] of [dict size [dict get $released pins]] pins differ, first [lindex $reference_faults 0]" : \
        "$compared pins on the layer, shape and place of $reference_name[expr {$supply_later ? ", $supply_later supply pins not yet made" : ""}]"}]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
if {$stage in {placed routed}} {
    set chains [trace_scan_chains $block $scan_chains]
    set lengths {}
    set chain_faults {}
    set spare_flops {}
    foreach entry $chains {
        lassign $entry chain ended cells
        set registers [llength [lsearch -all -index 1 $cells flop]]
        lappend lengths $registers
        if {$spare_pattern ne ""} {
            set spares_here 0
            foreach cell $cells {
                if {[lindex $cell 1] eq "flop" && [string match $spare_pattern [lindex $cell 0]]} {
                    incr spares_here
                }
            }
            lappend spare_flops $spares_here
        }
        if {!$ended} {
            lappend chain_faults "chain $chain does not reach scan_out\[$chain\]"
            continue
        }
        set last [lindex $cells end]
        for {set index [expr {[llength $cells] - 1}]} {$index >= 0} {incr index -1} {
            if {[lindex $cells $index 1] ni {buffer inverter}} {
                set last [lindex $cells $index]
                break
            }
        }
        if {[lindex $last 1] ne "lockup"} {
            lappend chain_faults "chain $chain has no lockup latch before scan_out"
        }
        set final_flop [lindex $cells [lindex [lsearch -all -index 1 $cells flop] end]]
        set final_inst [$block findInst [lindex $final_flop 0]]
        if {$final_inst ne "NULL" && [synchronizer_first_stage $final_inst $scan_clock_port]} {
            lappend chain_faults "chain $chain ends on a synchronizer's first stage"
        }
    }
    set longest [tcl::mathfunc::max {*}$lengths]
    set shortest [tcl::mathfunc::min {*}$lengths]
    set balanced [expr {$longest - $shortest <= max(1, floor(0.02 * $longest))}]
    record scan_chain_count [expr {[llength $chains] == $scan_chains && $shortest > 0}] \
        "[llength $chains] chains, [expr {[tcl::mathfunc::min {*}$lengths] > 0 ? {none empty} : {some empty}}]"
    record scan_chain_lengths $balanced "registers $shortest to $longest[expr {$spare_pattern eq "" ? "" : \
        ", [tcl::mathop::+ {*}$spare_flops] spare flops among them, [tcl::mathfunc::min {*}$spare_flops] to\
        [tcl::mathfunc::max {*}$spare_flops] a chain"}]"
    record scan_chain_ends [expr {[llength $chain_faults] == 0}] \
        [expr {[llength $chain_faults] ? [join [lrange $chain_faults 0 3] {; }] : "each ends on a lockup latch at scan_out"}]
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts [format "%-22s %-5s %s" check result detail]
foreach entry $results {
    puts [format "%-22s %-5s %s" {*}$entry]
}
puts "floorplan check ($stage, [file tail $::env(CHECK_DEF)]): [expr {[llength $results] - $failures}] passed, $failures failed"
exit [expr {$failures > 0 ? 1 : 0}]
