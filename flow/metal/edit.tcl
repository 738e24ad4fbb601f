# ============================================================================
# edit.tcl : the rehearsal's connections on release 3.1's final database
# ============================================================================

source [file join [file dirname [info script]] .. session.tcl]
source scripts/design_query.tcl
source [file join [file dirname [info script]] config.tcl]

read_libraries
read_db $metal_start_db
read_constraints 1
stage_hook metal_edit
extract_parasitics -ext_model_file $rcx_rules
write_spef $reports_dir/12_metal_start.spef
read_extracted $reports_dir/12_metal_start.spef
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc inside {inst box} {
    lassign [centre_of $inst] x y
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}]
}

proc distance {a b} {
    lassign [centre_of $a] ax ay
    lassign [centre_of $b] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "metal: [$inst getName] has no output"
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Worst setup slack at SS, or hold slack at FF, of the paths through a
# pin, in ps, the unit of the libraries
proc slack_through {iterm {kind max}} {
    set worst 1e30
    set corner [expr {$kind eq "max" ? "slow" : "fast"}]
    foreach path [find_timing_paths -path_delay $kind -through [get_pins [pin_name $iterm]] -corner $corner \
        -group_path_count 1 -endpoint_path_count 1] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

# Nets routed again keep to the rehearsal's layers, so a net whose wire
# reaches above them is not taken, or the upper layers would change
set top_level [[[ord::get_db_tech] findLayer [lindex [split $metal_route_layers -] 1]] getRoutingLevel]
proc within_layers {args} {
    global top_level
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net $args {
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
            continue
        }
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$shape getTechLayer]
            }
            if {[$layer getRoutingLevel] > $top_level} {
                return 0
            }
        }
    }
    return 1
}

# Every net whose pins change is routed again. The spares and revision
# cells are kept from repair, and are freed for their own edit alone.
set changed [dict create]
proc move_pin {iterm net reason} {
    global changed
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict lappend changed [$old getName] "loses [pin_name $iterm] ($reason)"
        $iterm disconnect
    }
    if {$net ne "NULL"} {
        $iterm connect $net
        dict lappend changed [$net getName] "gains [pin_name $iterm] ($reason)"
    }
    $inst setDoNotTouch $kept
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
set core [$block getCoreArea]
set tables [find_tables $block $macro_master]
set columns [lane_columns $block $tables]
set table_bottom 1e30
dict for {lane pair} $tables {
    set table_bottom [expr {min($table_bottom, [um [[[dict get $pair b] getBBox] yMin]])}]
}
set regions [dict create]
dict for {lane column} $columns {
    lassign $column left right channel_left channel_right
    dict set regions channel$lane [list $channel_left $table_bottom $channel_right [um [$core yMax]]]
    dict set regions south$lane [list $left [um [$core yMin]] $right $table_bottom]
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------
# Revision pair of a version bit: {drive other}
proc revision_pair {bit} {
    global block metal_revision
    set pair [dict create]
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first "$metal_revision\[$bit\]." $name] == 0 && [regexp {\.(u_drive|u_other)$} $name -> role]} {
            dict set pair $role $inst
        }
    }
    if {[dict size $pair] != 2} {
        error "metal: no revision pair for version bit $bit"
    }
    return [list [dict get $pair u_drive] [dict get $pair u_other]]
}

proc spare_cells {pattern region} {
    global block regions
    set found {}
    foreach inst [$block getInsts] {
        if {[string match $pattern [$inst getName]] && [inside $inst [dict get $regions $region]]} {
            lappend found $inst
        }
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

# Buffers of the design in a region, with few loads and off the clock tree
proc small_buffers {region most} {
    global block regions
    set found {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![string match BUF* $master] || [string match spare_* [$inst getName]] || [$inst isDoNotTouch]} {
            continue
        }
        if {![inside $inst [dict get $regions $region]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[output_iterm $inst] getNet]
        if {$input eq "NULL" || $output eq "NULL" || [$output getSigType] eq "CLOCK" || [$input getSigType] eq "CLOCK"} {
            continue
        }
        set loads [expr {[llength [$output getITerms]] - 1 + [llength [$output getBTerms]]}]
        if {$loads >= 1 && $loads <= $most && [llength [$output getBTerms]] == 0} {
            lappend found $inst
        }
    }
    return $found
}

# Loads of a register's output other than its place on the chain
proc data_loads {iterm} {
    global lockup_master
    set loads {}
    foreach load [[$iterm getNet] getITerms] {
        if {$load eq $iterm || ![$load isInputSignal]} {
            continue
        }
        if {[[$load getMTerm] getName] eq "SI" || [[[$load getInst] getMaster] getName] eq $lockup_master} {
            continue
        }
        lappend loads $load
    }
    return $loads
}

if {$metal_standins ne ""} {
    source $metal_standins
}

# ----------------------------------------------------------------------------
# Version 5 to 6
# ----------------------------------------------------------------------------
# Each bit's net moves from its driving tie to the tie of the other value
# that abuts it, and the two swap their output nets, so that the driving
# tie takes the other's open net. The router would draw the whole net
# again, so the bit's wire is changed here instead, on M1 and M2 alone:
# its V1 cut on the driving tie's pin goes, and a cut on the other tie's
# pin meets the net's M2, by a short M1 stub along the pin where the M2
# track lies beyond the pin's end, and by an M2 bridge where no M2 of the
# net passes over the pin.
proc pin_strip {iterm} {
    set inst [$iterm getInst]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set orient [$inst getOrient]
    set best ""
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach shape [$mpin getGeometry] {
            if {[[$shape getTechLayer] getName] ne "M1"} {
                continue
            }
            lassign [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]] x0 y0 x1 y1
            if {$orient in {MY R180}} {
                lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
            }
            if {$orient in {MX R180}} {
                lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
            }
            if {$orient ni {R0 MX MY R180}} {
                error "metal: [$inst getName] stands in orientation $orient"
            }
            if {$best eq "" || $y1 - $y0 > [lindex $best 3] - [lindex $best 1]} {
                set best [list [expr {[$box xMin] + $x0}] [expr {[$box yMin] + $y0}] \
                    [expr {[$box xMin] + $x1}] [expr {[$box yMin] + $y1}]]
            }
        }
    }
    return $best
}

# The V1 cut of a net's wire on a pin: {x y via_name half_height_on_M1}
proc pin_cut {net iterm} {
    lassign [pin_strip $iterm] x0 y0 x1 y1
    set found {}
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $iterator begin [$net getWire]
    while {[$iterator next $shape]} {
        if {![$shape isVia] || [$shape getTechVia] eq "NULL"} {
            continue
        }
        set via [$shape getTechVia]
        if {[[$via getBottomLayer] getName] ne "M1"} {
            continue
        }
        set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
        set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            foreach box [$via getBoxes] {
                if {[[$box getTechLayer] getName] eq "M1"} {
                    set half [expr {([$box yMax] - [$box yMin]) / 2}]
                }
            }
            lappend found [list $x $y [$via getName] $half]
        }
    }
    if {[llength $found] != 1} {
        error "metal: net [$net getName] has [llength $found] cuts on [pin_name $iterm], not one"
    }
    return [lindex $found 0]
}

set version_nets {}
set version_edits [dict create]
foreach bit $metal_version_bits {
    lassign [revision_pair $bit] drive other
    set drive_output [output_iterm $drive]
    set other_output [output_iterm $other]
    set net [$drive_output getNet]
    set open [$other_output getNet]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || ($open ne "NULL" && [llength [$open getITerms]] != 1)} {
        error "metal: revision pair of bit $bit is not as released"
    }
    set cut [pin_cut $net $drive_output]
    lassign [pin_strip $other_output] x0 y0 x1 y1
    dict set version_edits [$net getName] [list $cut [expr {($x0 + $x1) / 2}] $y0 $y1]
    move_pin $other_output NULL "version bit $bit"
    move_pin $drive_output $open "version bit $bit"
    move_pin $other_output $net "version bit $bit"
    lappend version_nets [$net getName]
    puts [format "metal: version bit %d now from %s (%s)" $bit [$other getName] [[$other getMaster] getName]]
}

# The edit of one bit's statement in the DEF
proc version_wiring {statement edit} {
    lassign $edit cut x_other y_low y_high
    lassign $cut x y via half
    set lines [split $statement \n]
    set last [string trimright [lindex $lines end]]
    if {[string index $last end] ne ";"} {
        error "metal: statement does not end its wiring: $last"
    }
    lset lines end [string trimright [string range $last 0 end-1]]
    set kept {}
    set removed 0
    set covered 0
    foreach line $lines {
        if {[regexp "^(\\s*)(NEW|\\+ ROUTED) M1 \\( $x $y \\) $via\\s*\$" $line -> indent word]} {
            incr removed
            if {$word ne "NEW"} {
                set routed_indent $indent
            }
            continue
        }
        if {[info exists routed_indent] && [regexp {^(\s*)NEW (.*)$} $line -> indent rest]} {
            set line "${routed_indent}+ ROUTED $rest"
            unset routed_indent
        }
        # An M2 run that starts or ends at the old cut and passes over the
        # other pin is cut back to it, so that no stub is left
        if {[regexp "^(.*M2 )\\( (\\d+) $y \\) \\( (\\d+) \\* \\)(.*)\$" $line -> before a b after]} {
            if {$x_other >= min($a, $b) && $x_other <= max($a, $b)} {
                set covered 1
                if {$a == $x} {
                    set a $x_other
                } elseif {$b == $x} {
                    set b $x_other
                }
                set line "${before}( $a $y ) ( $b * )$after"
            }
        }
        lappend kept $line
    }
    if {$removed != 1} {
        error "metal: the cut at $x $y is not in the statement"
    }
    set indent [lindex [regexp -inline {^\s*} [lindex $kept end]] 0]
    if {!$covered} {
        lappend kept "${indent}NEW M2 ( $x $y ) ( $x_other * )"
    }
    if {$y + $half > $y_high} {
        lappend kept "${indent}NEW M1 ( $x_other [expr {$y_high - $half}] ) ( * $y )"
    } elseif {$y - $half < $y_low} {
        lappend kept "${indent}NEW M1 ( $x_other [expr {$y_low + $half}] ) ( * $y )"
    }
    lappend kept "${indent}NEW M1 ( $x_other $y ) $via ;"
    return [join $kept \n]
}

# ----------------------------------------------------------------------------
# Spare buffer in channel 2
# ----------------------------------------------------------------------------
# The channel's spare buffer nearest a small design buffer takes over that
# buffer's loads. The old buffer stays placed with its output open. A
# buffer that holds a path's hold slack near its margin is passed by, since
# the spare is faster and further away, and so is one whose paths have
# less than the margin of setup slack.
set buffer_region channel$metal_buffer_lane
set candidates {}
foreach old [small_buffers $buffer_region $metal_buffer_loads] {
    set output [output_iterm $old]
    if {![within_layers [[$old findITerm A] getNet] [$output getNet]]} {
        continue
    }
    if {[slack_through $output max] >= $metal_buffer_margin && [slack_through $output min] >= $metal_buffer_margin} {
        lappend candidates $old
    }
}
set best ""
foreach spare [spare_cells spare_clk_*_buf0 $buffer_region] {
    if {![within_layers [[$spare findITerm A] getNet]]} {
        continue
    }
    foreach old $candidates {
        if {$old eq $spare} {
            continue
        }
        set length [distance $spare $old]
        if {$best eq "" || $length < [lindex $best 2]} {
            set best [list $spare $old $length]
        }
    }
}
if {$best eq ""} {
    error "metal: no spare buffer and small buffer in $buffer_region"
}
lassign $best spare old length
set paths [list [list "spare buffer" [pin_name [output_iterm $spare]]]]
set loads [[[output_iterm $old] getNet] getName]
move_pin [$spare findITerm A] [[$old findITerm A] getNet] "spare buffer input"
set output [[output_iterm $old] getNet]
move_pin [output_iterm $old] NULL "old buffer output"
move_pin [output_iterm $spare] $output "spare buffer output"
puts [format "metal: %s takes over %s (%s), %.2f um away, net %s" [$spare getName] [$old getName] \
    [[$old getMaster] getName] $length $loads]

# ----------------------------------------------------------------------------
# Register clone in a south strip
# ----------------------------------------------------------------------------
# Candidates are scan registers of the plain clk tree (a clock gate would
# leave the clone running while the register holds), of the spare flop's
# own kind, within its reach, with two data loads or more
set choice ""
foreach region [lsort [dict keys $regions south*]] {
    foreach spare [spare_cells spare_clk_*_dff* $region] {
        if {![within_layers [[$spare findITerm D] getNet] [[$spare findITerm QN] getNet]]} {
            continue
        }
        foreach inst [$block getInsts] {
            set master [[$inst getMaster] getName]
            if {![string match SDFH* $master] || [string match spare_* [$inst getName]]} {
                continue
            }
            if {[distance $spare $inst] > $metal_clone_reach || ![inside $inst [dict get $regions $region]]} {
                continue
            }
            if {[clock_group [$inst findITerm CLK]] ne $scan_clock_port} {
                continue
            }
            set output [$inst findITerm QN]
            if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [data_loads $output]] < 2} {
                continue
            }
            if {![within_layers [[$inst findITerm D] getNet] [$output getNet]]} {
                continue
            }
            set into [slack_through [$inst findITerm D]]
            if {$into < $metal_clone_margin} {
                continue
            }
            # Loads nearer the spare flop than the register move, if their
            # paths keep the margin
            set moved {}
            set worst 1e30
            foreach load [data_loads $output] {
                if {[distance $spare [$load getInst]] >= [distance $inst [$load getInst]]} {
                    continue
                }
                set slack [slack_through $load]
                if {$slack >= $metal_clone_margin} {
                    lappend moved $load
                    set worst [expr {min($worst, $slack)}]
                }
            }
            if {[llength $moved] == 0 || [llength $moved] == [llength [data_loads $output]]} {
                continue
            }
            set score [expr {min($into, $worst)}]
            if {$choice eq "" || $score > [lindex $choice 4]} {
                set choice [list $spare $inst $moved $into $score]
            }
        }
    }
}
if {$choice eq ""} {
    error "metal: no register in a south strip can be cloned by a spare flop"
}
lassign $choice spare register moved into score
move_pin [$spare findITerm D] [[$register findITerm D] getNet] "clone data"
set clone_output [[$spare findITerm QN] getNet]
lappend paths [list "clone data" [pin_name [$spare findITerm D]]] [list "register data" [pin_name [$register findITerm D]]]
foreach load $moved {
    move_pin $load $clone_output "clone load"
    lappend paths [list "clone load" [pin_name $load]]
}
puts [format "metal: %s clones %s, %d of %d data loads moved, slack %.1f ps into it and %.1f ps out" \
    [$spare getName] [$register getName] [llength $moved] [expr {[llength $moved] + \
    [llength [data_loads [$register findITerm QN]]]}] $into $score]

# ----------------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------------
# Their wires go, and the route stage draws them again around the rest
set listing [open $results_dir/metal_nets.txt w]
dict for {name reasons} $changed {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL" && $name ni $version_nets} {
        odb::dbWire_destroy $wire
    }
    puts $listing [list $name [expr {$name in $version_nets ? "version" : "signal"}] $reasons]
}
close $listing
puts "metal: [dict size $changed] nets changed"
set listing [open $results_dir/metal_paths.txt w]
puts $listing [join $paths \n]
close $listing

save_stage 12_metal_edit

# The version bits' wires in the written DEF
set path $results_dir/12_metal_edit.def
set channel [open $path]
set text [read $channel]
close $channel
dict for {name edit} $version_edits {
    set start [string first "\n    - $name " $text]
    set end [string first ";\n" $text $start]
    if {$start < 0 || $end < 0} {
        error "metal: no statement of $name in $path"
    }
    set statement [string range $text [expr {$start + 1}] [expr {$end}]]
    set text [string replace $text [expr {$start + 1}] $end [version_wiring $statement $edit]]
}
set channel [open $path w]
puts -nonewline $channel $text
close $channel
