# ============================================================================
# scan.tcl : scan flop swap, chain stitching and chain tracing
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The twin has more pins than the plain register, so the instance is made
# again under the same name with the same signal connections
proc replace_master {block inst master} {
    set name   [$inst getName]
    set orient [$inst getOrient]
    lassign [$inst getLocation] x y
    set status [$inst getPlacementStatus]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block $master $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    $twin setOrient $orient
    $twin setLocation $x $y
    $twin setPlacementStatus $status
    return $twin
}

# Each plain rising-edge clk register becomes its scan twin. SE goes to
# scan_en and SI to the register's own D until the chains are stitched.
proc swap_scan_flops {block flop_map clock_port skip_patterns report} {
    set db [ord::get_db]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set skipped {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        if {![regexp {^([A-Za-z0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> kind suffix]} {
            continue
        }
        if {![dict exists $flop_map $kind]} {
            continue
        }
        set name [$inst getName]
        set reason ""
        foreach pattern $skip_patterns {
            if {[string match $pattern $name]} {
                set reason "named $pattern"
            }
        }
        set source [clock_source [$inst findITerm CLK]]
        if {$reason eq "" && $source ne $clock_port} {
            set reason "clocked from $source"
        }
        if {$reason ne ""} {
            lappend skipped [list $name $reason]
            continue
        }
        set twin [$db findMaster [dict get $flop_map $kind]_$suffix]
        if {$twin eq "NULL"} {
            error "swap_scan_flops: no scan twin for $master_name"
        }
        set twin_inst [replace_master $block $inst $twin]
        [$twin_inst findITerm SE] connect $scan_enable
        [$twin_inst findITerm SI] connect [[$twin_inst findITerm D] getNet]
        incr swapped
    }
    set channel [open $report w]
    puts $channel "swapped $swapped"
    foreach entry $skipped {
        puts $channel [format "kept   %-60s %s" {*}$entry]
    }
    close $channel
    puts "scan: $swapped registers swapped, [llength $skipped] kept plain"
    return $swapped
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
proc microns {block value} {
    return [expr {$value / double([$block getDbUnitsPerMicron])}]
}

proc inst_centre {block inst} {
    set box [$inst getBBox]
    return [list [microns $block [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [microns $block [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# First stage of a synchronizer: its D comes from a register of another clock
proc synchronizer_first_stage {inst clock_port} {
    set net [[$inst findITerm D] getNet]
    if {$net eq "NULL"} {
        return 0
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
            continue
        }
        set driver [$iterm getInst]
        set clock [$driver findITerm CLK]
        if {$clock ne "NULL" && [clock_source $clock] ne $clock_port} {
            return 1
        }
    }
    return 0
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Gives an output port a fresh net of its own, and removes a tie cell that
# drove only that port
proc free_output_port {block name} {
    set bterm [$block findBTerm $name]
    set old [$bterm getNet]
    if {$old ne "NULL"} {
        $bterm disconnect
        set loads 0
        set ties {}
        foreach iterm [$old getITerms] {
            if {[$iterm isOutputSignal]} {
                lappend ties [$iterm getInst]
            } else {
                incr loads
            }
        }
        if {$loads == 0 && [llength [$old getBTerms]] == 0} {
            foreach tie $ties {
                if {[string match TIE* [[$tie getMaster] getName]]} {
                    odb::dbInst_destroy $tie
                }
            }
            odb::dbNet_destroy $old
        }
    }
    set net [odb::dbNet_create $block "${name}_chain"]
    $bterm connect $net
    return $net
}

proc add_lockup {block master name clock_net data_net location} {
    set latch [odb::dbInst_create $block $master $name]
    [$latch findITerm D] connect $data_net
    [$latch findITerm CLK] connect $clock_net
    set output [odb::dbNet_create $block "${name}_q"]
    [$latch findITerm Q] connect $output
    set dbu [$block getDbUnitsPerMicron]
    $latch setLocation [expr {round([lindex $location 0] * $dbu)}] [expr {round([lindex $location 1] * $dbu)}]
    $latch setPlacementStatus PLACED
    return $output
}

# Orders the scan registers along a serpentine of vertical stripes, cuts the
# path into chains of equal length, and groups each chain by clock branch so
# that it changes branch as seldom as possible
proc stitch_scan_chains {block chain_count lockup_name clock_port branch_edges stripe_width latch_spots} {
    set db [ord::get_db]
    set lockup_master [$db findMaster $lockup_name]
    set die [$block getDieArea]
    set die_left [microns $block [$die xMin]]

    # Scan registers with their clock branch
    set flops {}
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [inst_centre $block $inst] x y
        set column 0
        foreach edge $branch_edges {
            if {$x >= $edge} {
                incr column
            }
        }
        set gate [clock_group [$inst findITerm CLK]]
        set branch [expr {$gate eq $clock_port ? "$gate/$column" : $gate}]
        set stripe [expr {int(floor(($x - $die_left) / $stripe_width))}]
        set key [expr {$stripe % 2 == 0 ? $y : -$y}]
        lappend flops [list $stripe $key $inst $branch]
    }
    set flops [lsort -real -index 1 $flops]
    set flops [lsort -integer -index 0 $flops]
    set total [llength $flops]
    if {$total < $chain_count} {
        error "scan: $total scan registers for $chain_count chains"
    }

    set summary {}
    set start 0
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set length [expr {$total / $chain_count + ($chain < $total % $chain_count ? 1 : 0)}]
        set piece [lrange $flops $start [expr {$start + $length - 1}]]

        # Branches in order of their first appearance along the path
        set order {}
        set members [dict create]
        set index 0
        foreach entry $piece {
            set branch [lindex $entry 3]
            if {![dict exists $members $branch]} {
                lappend order $branch
            }
            dict lappend members $branch [list $index [lindex $entry 2]]
            incr index
        }
        set cells {}
        foreach branch $order {
            foreach member [dict get $members $branch] {
                lappend cells [list [lindex $member 1] $branch]
            }
        }

        # No chain ends on a synchronizer's first stage
        set last [expr {[llength $cells] - 1}]
        for {set back $last} {$back > 0} {incr back -1} {
            if {![synchronizer_first_stage [lindex $cells $back 0] $clock_port]} {
                break
            }
        }
        if {$back != $last} {
            set moved [lindex $cells $back]
            set cells [lreplace $cells $back $back]
            lappend cells $moved
        }

        # Wire the chain
        set data_net [port_net $block "scan_in\[$chain\]"]
        set previous_branch ""
        set previous_inst ""
        set lockups 0
        foreach entry $cells {
            lassign $entry inst branch
            if {$previous_branch ne "" && $branch ne $previous_branch} {
                set clock_net [[$previous_inst findITerm CLK] getNet]
                set data_net [add_lockup $block $lockup_master "scan_lockup_${chain}_$lockups" \
                    $clock_net $data_net [inst_centre $block $previous_inst]]
                incr lockups
            }
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $data_net
            set data_net [[$inst findITerm QN] getNet]
            if {$data_net eq "NULL"} {
                set data_net [odb::dbNet_create $block "scan_chain_${chain}_[incr unnamed]"]
                [$inst findITerm QN] connect $data_net
            }
            set previous_branch $branch
            set previous_inst $inst
        }

        # Lockup before scan_out, at the free spot nearest its pin, clocked
        # from the root until the tree gives it an early tap
        set output_net [free_output_port $block "scan_out\[$chain\]"]
        set latch [odb::dbInst_create $block $lockup_master "scan_lockup_out_$chain"]
        [$latch findITerm D] connect $data_net
        [$latch findITerm CLK] connect [port_net $block $clock_port]
        [$latch findITerm Q] connect $output_net
        set pin_x [microns $block [[[$block findBTerm "scan_out\[$chain\]"] getBBox] xMin]]
        set spot [lindex [lsort -real -index 0 [lmap candidate $latch_spots \
            {list [expr {abs([lindex $candidate 0] - $pin_x)}] {*}$candidate}]] 0]
        set dbu [$block getDbUnitsPerMicron]
        $latch setLocation [expr {round([lindex $spot 1] * $dbu)}] [expr {round([lindex $spot 2] * $dbu)}]
        $latch setPlacementStatus PLACED
        incr lockups

        lappend summary [list $chain [llength $cells] $lockups]
        incr start $length
    }
    return $summary
}

# ----------------------------------------------------------------------------
# Trace
# ----------------------------------------------------------------------------
# The next chain element behind a net: an SI pin, a lockup latch or the
# chain's scan_out, found through any buffers and inverters that repair put
# on the way. Returns the buffers and inverters passed and the element.
proc next_on_chain {net port depth} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} {
            return [list {} [list port $port]]
        }
    }
    set repeaters {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        set master [[$inst getMaster] getName]
        if {$pin eq "SI" && [string match SDFH* $master]} {
            return [list {} [list flop $inst]]
        }
        if {$pin eq "D" && [string match DLL* $master]} {
            return [list {} [list lockup $inst]]
        }
        if {$pin eq "A" && ([string match BUF* $master] || [string match INV* $master])} {
            lappend repeaters $inst
        }
    }
    if {$depth <= 0} {
        return ""
    }
    foreach inst $repeaters {
        set found [next_on_chain [[$inst findITerm Y] getNet] $port [expr {$depth - 1}]]
        if {$found ne ""} {
            lassign $found passed element
            return [list [linsert $passed 0 $inst] $element]
        }
    }
    return ""
}

# Follows each chain from scan_in to scan_out, and returns per chain the
# cells in shift order with their kind
proc trace_scan_chains {block chain_count} {
    set chains {}
    for {set chain 0} {$chain < $chain_count} {incr chain} {
        set port "scan_out\[$chain\]"
        set bterm [$block findBTerm "scan_in\[$chain\]"]
        set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
        set cells {}
        set ended 0
        while {$net ne "NULL" && [llength $cells] < 100000} {
            set found [next_on_chain $net $port 8]
            if {$found eq ""} {
                break
            }
            lassign $found passed element
            foreach inst $passed {
                set kind [expr {[string match INV* [[$inst getMaster] getName]] ? "inverter" : "buffer"}]
                lappend cells [list [$inst getName] $kind [[$inst getMaster] getName]]
            }
            lassign $element kind inst
            if {$kind eq "port"} {
                set ended 1
                break
            }
            lappend cells [list [$inst getName] $kind [[$inst getMaster] getName]]
            set net [[$inst findITerm [expr {$kind eq "flop" ? "QN" : "Q"}]] getNet]
        }
        lappend chains [list $chain $ended $cells]
    }
    return $chains
}

# Hand-off view: per chain the registers in shift order, with the parity of
# inversions from scan_in to the stored bit and from the stored bit to
# scan_out, and the lockup latches between them
proc write_scan_chains {block chain_count file} {
    set chains [trace_scan_chains $block $chain_count]
    set channel [open $file w]
    puts $channel "# scan chains of [$block getName]: shift order from scan_in to scan_out"
    puts $channel "# columns: position, register, cell, inversions from scan_in, inversions to scan_out"
    set failures 0
    foreach entry $chains {
        lassign $entry chain ended cells
        set registers 0
        set lockups 0
        set inverters 0
        foreach cell $cells {
            switch [lindex $cell 1] {
                flop     { incr registers }
                lockup   { incr lockups }
                inverter { incr inverters }
            }
        }
        if {!$ended} {
            incr failures
        }
        puts $channel [format "chain %d scan_in\[%d\] scan_out\[%d\] registers %d lockups %d %s" \
            $chain $chain $chain $registers $lockups [expr {$ended ? "complete" : "BROKEN"}]]
        set inverted 0
        set total_inversions [expr {$registers + $inverters}]
        set position 0
        foreach cell $cells {
            lassign $cell name kind master
            switch $kind {
                flop {
                    incr position
                    puts $channel [format "  %4d %-70s %-20s %d %d" $position $name $master \
                        [expr {$inverted % 2}] [expr {($total_inversions - $inverted) % 2}]]
                    incr inverted
                }
                inverter {
                    incr inverted
                }
                lockup {
                    puts $channel [format "       lockup %-63s %s" $name $master]
                }
            }
        }
    }
    close $channel
    return $failures
}
