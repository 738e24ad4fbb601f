# ============================================================================
# eco_sites.tcl : free sites for cells added to a routed layout
# ============================================================================

# A finished layout has filler or decap in every free site, so a site is
# free exactly where such a cell stands. A new cell takes the place of the
# fill cells under it, and what is left of them is filled again with fill of
# the same threshold voltage, so no row's implant changes.

proc eco_is_fill {master_name} {
    global eco_fill_cells
    foreach cell $eco_fill_cells {
        if {[string match ${cell}_ASAP7_* $master_name]} {
            return 1
        }
    }
    return 0
}

proc eco_flavour {master_name} {
    if {![regexp {_ASAP7_75t_([A-Z]+)$} $master_name -> flavour]} {
        error "eco_flavour: no threshold voltage in $master_name"
    }
    return $flavour
}

# Rows by their lower edge, each with its placed cells from west to east
proc eco_row_index {block} {
    set index [dict create]
    foreach row [$block getRows] {
        lassign [$row getOrigin] x y
        dict set index $y [list $row {}]
    }
    set cells [dict create]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend cells [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    dict for {y entries} $cells {
        if {[dict exists $index $y]} {
            dict set index $y [list [lindex [dict get $index $y] 0] [lsort -integer -index 0 $entries]]
        }
    }
    return $index
}

# Macros grown by their halo, and hard placement blockages, where no new
# cell may stand even on fill
proc eco_keepouts {block halo_um} {
    set halo [expr {round($halo_um * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft]} {
            set box [$blockage getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc eco_kept_out {boxes left bottom right top} {
    foreach box $boxes {
        lassign $box box_left box_bottom box_right box_top
        if {$left < $box_right && $right > $box_left && $bottom < $box_top && $top > $box_bottom} {
            return 1
        }
    }
    return 0
}

# Runs of abutting fill cells of one threshold voltage in a row
proc eco_fill_runs {entries} {
    set runs {}
    set run {}
    foreach entry $entries {
        lassign $entry left right inst
        set master [[$inst getMaster] getName]
        if {![eco_is_fill $master]} {
            if {[llength $run]} {
                lappend runs $run
            }
            set run {}
            continue
        }
        set flavour [eco_flavour $master]
        if {[llength $run] && ([lindex $run 1] != $left || [lindex $run 2] ne $flavour)} {
            lappend runs $run
            set run {}
        }
        if {[llength $run]} {
            lset run 1 $right
            lset run 3 [concat [lindex $run 3] [list $inst]]
        } else {
            set run [list $left $right $flavour [list $inst]]
        }
    }
    if {[llength $run]} {
        lappend runs $run
    }
    return $runs
}

proc eco_fill_name {} {
    global eco_fill_count
    if {![info exists eco_fill_count]} {
        set eco_fill_count 0
    }
    return eco_fill_[incr eco_fill_count]
}

# Fill from left to right in one row with the two plain fillers of a flavour
proc eco_refill {block row left right flavour} {
    global eco_cell_suffix
    set db [ord::get_db]
    set suffix [dict get $eco_cell_suffix $flavour]
    set wide [$db findMaster FILLER$suffix]
    set narrow [$db findMaster FILLERxp5$suffix]
    lassign [$row getOrigin] row_x y
    set x $left
    set fills {}
    while {$x < $right} {
        set master [expr {$right - $x >= [$wide getWidth] ? $wide : $narrow}]
        if {$right - $x < [$master getWidth]} {
            error "eco_refill: a gap of [expr {$right - $x}] units at $x $y is narrower than a site"
        }
        set fill [odb::dbInst_create $block $master [eco_fill_name]]
        $fill setOrient [$row getOrient]
        $fill setLocation $x $y
        $fill setPlacementStatus PLACED
        lappend fills $fill
        set x [expr {$x + [$master getWidth]}]
    }
    return $fills
}

# Takes the free site nearest the point, within the search distance, for a
# cell of the given function (such as AND2x2): the fill cells there give way
# and what is left of them is filled again. Returns the row, the place and
# the master of the flavour found there.
proc eco_claim_site {block index_name function x_um y_um} {
    global eco_search_um eco_cell_suffix eco_keepout_boxes
    upvar #0 $index_name index
    set db [ord::get_db]
    set dbu [$block getDbUnitsPerMicron]
    set target_x [expr {round($x_um * $dbu)}]
    set target_y [expr {round($y_um * $dbu)}]
    set reach [expr {round($eco_search_um * $dbu)}]
    set best {}
    dict for {y entry} $index {
        if {abs($y - $target_y) > $reach} {
            continue
        }
        lassign $entry row entries
        lassign [$row getOrigin] row_x row_y
        set site [[$row getSite] getWidth]
        set top [expr {$y + [[$row getSite] getHeight]}]
        foreach run [eco_fill_runs $entries] {
            lassign $run left right flavour fills
            set master [$db findMaster $function[dict get $eco_cell_suffix $flavour]]
            if {$master eq "NULL"} {
                error "eco_claim_site: no cell $function in flavour $flavour"
            }
            set width [$master getWidth]
            if {$right - $left < $width} {
                continue
            }
            set x [expr {min(max($target_x - $width / 2, $left), $right - $width)}]
            set x [expr {$row_x + (($x - $row_x) / $site) * $site}]
            if {$x < $left} {
                incr x $site
            }
            if {$x + $width > $right || [eco_kept_out $eco_keepout_boxes $x $y [expr {$x + $width}] $top]} {
                continue
            }
            set cost [expr {abs($x + $width / 2 - $target_x) + abs($y - $target_y)}]
            if {$cost <= 2 * $reach && ([llength $best] == 0 || $cost < [lindex $best 0])} {
                set best [list $cost $y $x $master $run]
            }
        }
    }
    if {[llength $best] == 0} {
        error "eco_claim_site: no free site for $function within $eco_search_um um of $x_um $y_um"
    }
    lassign $best cost y x master run
    lassign $run left right flavour fills
    lassign [dict get $index $y] row entries

    set width [$master getWidth]
    set cleared_left $x
    set cleared_right [expr {$x + $width}]
    set removed {}
    foreach fill $fills {
        set box [$fill getBBox]
        if {[$box xMax] <= $x || [$box xMin] >= $x + $width} {
            continue
        }
        set cleared_left [expr {min($cleared_left, [$box xMin])}]
        set cleared_right [expr {max($cleared_right, [$box xMax])}]
        lappend removed $fill
        odb::dbInst_destroy $fill
    }
    set added [eco_refill $block $row $cleared_left $x $flavour]
    lappend added {*}[eco_refill $block $row [expr {$x + $width}] $cleared_right $flavour]

    set kept {}
    foreach entry $entries {
        if {[lindex $entry 2] ni $removed} {
            lappend kept $entry
        }
    }
    foreach cell $added {
        set box [$cell getBBox]
        lappend kept [list [$box xMin] [$box xMax] $cell]
    }
    dict set index $y [list $row [lsort -integer -index 0 $kept]]
    return [list $row $x $y $master]
}

# Puts a cell on a claimed site and into the row index
proc eco_settle {index_name inst claim} {
    upvar #0 $index_name index
    lassign $claim row x y master
    if {[$inst getMaster] ne $master} {
        $inst swapMaster $master
    }
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lassign [dict get $index $y] row entries
    set box [$inst getBBox]
    lappend entries [list [$box xMin] [$box xMax] $inst]
    dict set index $y [list $row [lsort -integer -index 0 $entries]]
    return $inst
}

# A new cell of the given function at the free site nearest the point
proc eco_place_new {block index_name function name x_um y_um} {
    set claim [eco_claim_site $block $index_name $function $x_um $y_um]
    set inst [odb::dbInst_create $block [lindex $claim 3] $name]
    return [eco_settle $index_name $inst $claim]
}

# A cell that repair has added, moved onto the free site nearest it, in the
# flavour of the fill that it replaces
proc eco_place_added {block index_name inst} {
    if {![regexp {^(.*)_ASAP7_75t_[A-Z]+$} [[$inst getMaster] getName] -> function]} {
        error "eco_place_added: [$inst getName] is not a standard cell"
    }
    set dbu [$block getDbUnitsPerMicron]
    lassign [$inst getLocation] x y
    set claim [eco_claim_site $block $index_name $function [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
    return [eco_settle $index_name $inst $claim]
}

# Routing obstructions where the released abstract has no metal, so that
# the wires routed by the ECO stay inside the released obstruction and the
# abstract still holds. They carry a property by which they are taken out
# once the route is done.
proc eco_keepout_add {block file} {
    set tech [[ord::get_db] getTech]
    set dbu [$block getDbUnitsPerMicron]
    set channel [open $file]
    set count 0
    while {[gets $channel line] >= 0} {
        if {[llength $line] != 5} {
            error "eco_keepout_add: unread line '$line' in $file"
        }
        lassign $line layer_name x1 y1 x2 y2
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            error "eco_keepout_add: no layer $layer_name"
        }
        set obstruction [odb::dbObstruction_create $block $layer \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
        odb::dbIntProperty_create $obstruction eco_keepout 1
        incr count
    }
    close $channel
    puts "eco: $count obstructions where the released abstract has no metal"
}

proc eco_keepout_remove {block} {
    set count 0
    foreach obstruction [$block getObstructions] {
        if {[odb::dbIntProperty_find $obstruction eco_keepout] ne "NULL"} {
            odb::dbObstruction_destroy $obstruction
            incr count
        }
    }
    puts "eco: $count obstructions taken out"
}
