# ============================================================================
# check_spares.tcl : spare groups and revision cells of a layout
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
    puts "spare check: cannot run: $message"
    exit 2
}

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc plain {name} {
    return [string map {\\ {}} $name]
}

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]]
}

# An error anywhere below stops the check as one that cannot run
if {![info exists checking]} {
    set checking 1
    if {[catch {source [info script]} message]} {
        give_up "error: $message"
    }
    give_up "ended without a verdict"
}

proc first_few {faults} {
    set text [join [lrange $faults 0 2] {; }]
    if {[llength $faults] > 3} {
        append text " and [expr {[llength $faults] - 3}] more"
    }
    return $text
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
# The layout (CHECK_DEF) or, for the records that need no placement, a
# netlist (CHECK_NETLIST)
set layout [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : ""}]
set netlist [expr {[info exists ::env(CHECK_NETLIST)] ? $::env(CHECK_NETLIST) : ""}]
if {($layout eq "") == ($netlist eq "")} {
    give_up "set exactly one of CHECK_DEF and CHECK_NETLIST"
}
set source_file [expr {$layout ne "" ? $layout : $netlist}]
if {![file readable $source_file]} {
    give_up "cannot read $source_file"
}
set placed [expr {$layout ne ""}]

if {![info exists ::env(SPARE_VERSION)] || ![string is integer -strict $::env(SPARE_VERSION)] ||
    $::env(SPARE_VERSION) < 0 || $::env(SPARE_VERSION) > 15} {
    give_up "SPARE_VERSION must give the expected IDCODE version, 0 to 15"
}
set version $::env(SPARE_VERSION)

# Chains from the flow's chain file, else traced through SI and QN
set chain_file [expr {[info exists ::env(CHECK_CHAINS)] ? $::env(CHECK_CHAINS) : ""}]
if {$chain_file ne "" && ![file readable $chain_file]} {
    give_up "cannot read the chains $chain_file"
}

# Every register and clock gate lies within this distance of a group
set spare_reach 15.0

foreach lef [concat [list $tech_lef] $cell_lefs [list $macro_lef]] {
    if {[catch {read_lef $lef} message]} {
        give_up "cannot read $lef: $message"
    }
}
if {$placed} {
    if {[catch {read_def $layout} message]} {
        give_up "cannot read $layout: $message"
    }
} elseif {[catch {read_verilog $netlist} message] || [catch {link_design $design_top} message]} {
    give_up "cannot read $netlist: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
    give_up "no design in $source_file"
}
# A test case alters the design here, to show that the checks catch it
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    if {[catch {source $::env(CHECK_CASE)} message]} {
        give_up "test case $::env(CHECK_CASE): $message"
    }
}

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------
# The west band runs from the core's west edge to the first channel, full
# height. Above the lowest table edge each lane has its channel, and below
# it the south strip under its whole column.
set region_names {}
if {$placed} {
    if {[catch {find_tables $block $macro_master} tables]} {
        give_up "cannot find the tables: $tables"
    }
    if {[catch {lane_columns $block $tables} columns]} {
        give_up "cannot find the lane columns: $columns"
    }
    set table_bottom 1e30
    dict for {lane pair} $tables {
        if {![dict exists $pair b]} {
            give_up "lane $lane has no table b"
        }
        set table_bottom [expr {min($table_bottom, [um [[[dict get $pair b] getBBox] yMin]])}]
    }
    set column_order [lsort -real -index 0 [lmap {lane column} $columns {list [lindex $column 0] $lane}]]
    set west_band_right [lindex $column_order 0 0]
    set region_names [list "west band"]
    foreach entry $column_order {
        lappend region_names "channel [lindex $entry 1]"
    }
    foreach entry $column_order {
        lappend region_names "south strip [lindex $entry 1]"
    }
}

proc region_of {x y} {
    global placed west_band_right column_order table_bottom
    if {!$placed} {
        return netlist
    }
    if {$x < $west_band_right} {
        return "west band"
    }
    set lane [lindex $column_order 0 1]
    foreach entry $column_order {
        if {$x >= [lindex $entry 0]} {
            set lane [lindex $entry 1]
        }
    }
    return [expr {$y >= $table_bottom ? "channel $lane" : "south strip $lane"}]
}

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
# Kind of each cell of a group, with its cell and its threshold voltage:
# lane means SLVT in a channel or south strip and LVT in the west band
set group_kinds [dict create \
    clk {dff0 {SDFHx1 L} dff1 {SDFHx1 L} inv0 {INVx1 lane} inv1 {INVx1 lane} buf0 {BUFx4 lane}
         nand0 {NAND2x1 lane} nand1 {NAND2x1 lane} nor0 {NOR2x1 lane} nor1 {NOR2x1 lane}
         aoi0 {AOI22x1 lane} oai0 {OAI22x1 lane} xor0 {XOR2x1 lane} tielo {TIELOx1 L}} \
    tck {dff0 {DFFASRHQNx1 L} dff1 {DFFASRHQNx1 L} inv0 {INVx1 L} inv1 {INVx1 L} buf0 {BUFx4 L}
         nand0 {NAND2x1 L} nand1 {NAND2x1 L} nor0 {NOR2x1 L} nor1 {NOR2x1 L}
         aoi0 {AOI22x1 L} oai0 {OAI22x1 L} xor0 {XOR2x1 L} tielo {TIELOx1 L} tiehi {TIEHIx1 L}}]

set groups [dict create]
set stray {}
foreach inst [$block getInsts] {
    set name [plain [$inst getName]]
    if {[regexp {^spare_(clk|tck)_(\d\d)_([a-z]+\d?)$} $name -> clock number kind]} {
        dict set groups "spare_${clock}_$number" cells $kind $inst
        dict set groups "spare_${clock}_$number" clock $clock
    } elseif {[string match spare_* $name]} {
        lappend stray $name
    }
}

# The TAP's centre, from its own cells: its tck groups and the revision
# pairs stand beside it, in its region
set tap_region ""
if {$placed} {
    set tap_x 0.0
    set tap_y 0.0
    set tap_cells 0
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {[string match u_tap.* $name] && ![string match u_tap.u_revision.* $name]} {
            lassign [centre_of $inst] x y
            set tap_x [expr {$tap_x + $x}]
            set tap_y [expr {$tap_y + $y}]
            incr tap_cells
        }
    }
    if {$tap_cells == 0} {
        give_up "no cell of u_tap in the layout"
    }
    set tap_x [expr {$tap_x / $tap_cells}]
    set tap_y [expr {$tap_y / $tap_cells}]
    set tap_region [region_of $tap_x $tap_y]
}

# A tck group stands beside the TAP when one of the TAP's registers lies
# within reach of it, since the TDO register sits apart at its pin
set tap_registers {}
if {$placed} {
    foreach inst [$block getInsts] {
        set name [plain [$inst getName]]
        if {[string match u_tap.* $name] && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} {
            lappend tap_registers [centre_of $inst]
        }
    }
}

proc near_tap_register {x y} {
    global tap_registers spare_reach
    foreach point $tap_registers {
        if {hypot([lindex $point 0] - $x, [lindex $point 1] - $y) <= $spare_reach} {
            return 1
        }
    }
    return 0
}

proc beside_tap {x y} {
    global tap_x tap_y tap_region spare_reach
    return [expr {[region_of $x $y] eq $tap_region && hypot($x - $tap_x, $y - $tap_y) <= $spare_reach}]
}

set group_faults [lmap name $stray {string cat "$name is no group's cell"}]
set group_count [dict create]
set kind_count [dict create]
set area_by_region [dict create]
foreach group [lsort [dict keys $groups]] {
    set clock [dict get $groups $group clock]
    set cells [dict get $groups $group cells]

    # Centre of the group's outline, and its region
    set xs {}
    set ys {}
    dict for {kind inst} $cells {
        set box [$inst getBBox]
        lappend xs [um [$box xMin]] [um [$box xMax]]
        lappend ys [um [$box yMin]] [um [$box yMax]]
    }
    set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0}]
    set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0}]
    set region [region_of $x $y]
    dict set groups $group centre [list $x $y]
    dict set groups $group region $region
    dict incr group_count [list $region $clock]

    if {$clock eq "tck" && $placed && ![near_tap_register $x $y]} {
        lappend group_faults [format "%s of tck stands in %s, beyond %.1f um of every TAP register" $group $region \
            $spare_reach]
    }
    set wanted [dict get $group_kinds $clock]
    set missing [lmap kind [dict keys $wanted] {expr {[dict exists $cells $kind] ? [continue] : $kind}}]
    if {[llength $missing] > 0} {
        lappend group_faults "$group lacks [join $missing {, }]"
    }
    dict for {kind inst} $cells {
        set master [[$inst getMaster] getName]
        regexp {_ASAP7_75t_([A-Z]+)$} $master -> vt
        set class [expr {[string match dff* $kind] ? "flop" : [string match tie* $kind] ? "tie" : "logic"}]
        dict incr kind_count [list $region $class $vt]
        dict set area_by_region $region [expr {([dict exists $area_by_region $region] ? \
            [dict get $area_by_region $region] : 0.0) + [um [[$inst getMaster] getWidth]] * [um [[$inst getMaster] getHeight]]}]
        if {![dict exists $wanted $kind]} {
            lappend group_faults "$group has a cell $kind"
            continue
        }
        lassign [dict get $wanted $kind] base flavour
        if {$flavour eq "lane"} {
            set flavour [expr {$region eq "west band" ? "L" : "SL"}]
        }
        # A netlist has no regions, so only the cell is held to its kind
        if {$placed ? $master ne "${base}_ASAP7_75t_$flavour" : ![string match ${base}_ASAP7_75t_* $master]} {
            lappend group_faults "${group}_$kind is $master"
        }
        if {$placed && [region_of {*}[centre_of $inst]] ne $region} {
            lappend group_faults "${group}_$kind stands in [region_of {*}[centre_of $inst]], its group in $region"
        }
    }
}

set counted {}
foreach region [concat $region_names [expr {$placed ? {} : {netlist}}]] {
    set clk [expr {[dict exists $group_count [list $region clk]] ? [dict get $group_count [list $region clk]] : 0}]
    set tck [expr {[dict exists $group_count [list $region tck]] ? [dict get $group_count [list $region tck]] : 0}]
    lappend counted "$region $clk[expr {$tck ? "+$tck tck" : ""}]"
}
set clk_groups [llength [lsearch -all [dict values [dict map {group entry} $groups {dict get $entry clock}]] clk]]
set tck_groups [expr {[dict size $groups] - $clk_groups}]
if {$clk_groups == 0} {
    lappend group_faults "no group of clk"
}
if {$tck_groups == 0} {
    lappend group_faults "no group of tck"
}
record groups [expr {[llength $group_faults] == 0}] [expr {[llength $group_faults] ? [first_few $group_faults] : \
    "$clk_groups clk and $tck_groups tck groups, each complete: [join $counted {, }]"}]

# ----------------------------------------------------------------------------
# Reach of the groups
# ----------------------------------------------------------------------------
# Every register, latch and clock gate other than the spares, measured from
# its centre to the centre of the nearest group's outline on its own clock
# and in its own region
if {$placed} {
    set reach [dict create]
    set unclocked {}
    set unplaced 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master findMTerm CLK] eq "NULL" || [string match spare_* [$inst getName]]} {
            continue
        }
        if {![$inst isPlaced]} {
            incr unplaced
            continue
        }
        set clock [clock_source [$inst findITerm CLK]]
        if {$clock ni {clk tck}} {
            lappend unclocked "[plain [$inst getName]] from '$clock'"
            continue
        }
        lassign [centre_of $inst] x y
        set region [region_of $x $y]
        set nearest 1e30
        dict for {group entry} $groups {
            if {[dict get $entry clock] eq $clock && [dict get $entry region] eq $region} {
                lassign [dict get $entry centre] gx gy
                set nearest [expr {min($nearest, hypot($x - $gx, $y - $gy))}]
            }
        }
        set key [list $region $clock]
        if {![dict exists $reach $key]} {
            dict set reach $key [dict create registers 0 worst 0.0 beyond 0 name ""]
        }
        dict with reach $key {
            incr registers
            if {$nearest > $spare_reach} {
                incr beyond
            }
            if {$nearest > $worst} {
                set worst $nearest
                set name [format "%s at %.2f, %.2f" [plain [$inst getName]] $x $y]
            }
        }
    }

    set reach_faults {}
    set reach_table {}
    foreach region $region_names {
        foreach clock {clk tck} {
            set key [list $region $clock]
            if {![dict exists $reach $key]} {
                continue
            }
            dict with reach $key {
                set count [expr {[dict exists $group_count $key] ? [dict get $group_count $key] : 0}]
                if {$count == 0} {
                    lappend reach_faults "$region has $registers registers of $clock and no group"
                    lappend reach_table [list $region $clock $registers 0 - $registers]
                    continue
                }
                if {$beyond > 0} {
                    lappend reach_faults [format "%s: %d registers of %s beyond %.1f um, worst %.2f um (%s)" \
                        $region $beyond $clock $spare_reach $worst $name]
                }
                lappend reach_table [list $region $clock $registers $count [format %.2f $worst] $beyond]
            }
        }
    }
    if {[llength $unclocked] > 0} {
        lappend reach_faults "[llength $unclocked] registers clocked from neither clk nor tck, first [lindex $unclocked 0]"
    }
    if {$unplaced > 0} {
        lappend reach_faults "$unplaced registers not placed"
    }
    set worst_text [join [lmap row $reach_table {
        if {[lindex $row 4] eq "-"} continue
        format "%s %s %s" [lindex $row 0] [lindex $row 1] [lindex $row 4]
    }] {, }]
    record rule_15um [expr {[llength $reach_faults] == 0}] [expr {[llength $reach_faults] ? [first_few $reach_faults] : \
        [format "every register within %.1f um of a group's centre, worst in um: %s" $spare_reach $worst_text]}]
}

# ----------------------------------------------------------------------------
# Tied inputs and open outputs
# ----------------------------------------------------------------------------
# Every data and enable input sits on its own group's tie-low cell, and the
# set and reset of a tck flop on its tie-high cell. CLK, SE and SI need
# only be connected here, since the tree and the chains judge their sources.
proc tie_net {cells kind pin} {
    if {![dict exists $cells $kind]} {
        return NULL
    }
    set iterm [[dict get $cells $kind] findITerm $pin]
    return [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
}

proc loads_of {net} {
    if {$net eq "NULL"} {
        return {}
    }
    set loads [lmap bterm [$net getBTerms] {$bterm getName}]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads "[plain [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
        }
    }
    return $loads
}

set tie_faults {}
set open_faults {}
set tied 0
set open 0
foreach group [lsort [dict keys $groups]] {
    set clock [dict get $groups $group clock]
    set cells [dict get $groups $group cells]
    set low [tie_net $cells tielo L]
    set high [tie_net $cells tiehi H]
    dict for {kind inst} $cells {
        if {[string match tie* $kind]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin [[$iterm getMTerm] getName]
            set net [$iterm getNet]
            if {[$iterm isOutputSignal]} {
                if {[string match dff* $kind] && $clock eq "clk"} {
                    continue
                }
                set loads [loads_of $net]
                if {[llength $loads] > 0} {
                    lappend open_faults "${group}_$kind/$pin drives [lindex $loads 0]"
                } else {
                    incr open
                }
                continue
            }
            if {$net eq "NULL"} {
                lappend tie_faults "${group}_$kind/$pin is floating"
                continue
            }
            if {$pin in {CLK SE SI}} {
                continue
            }
            set wanted [expr {$pin in {SETN RESETN} ? $high : $low}]
            set tie [expr {$pin in {SETN RESETN} ? "tiehi" : "tielo"}]
            if {$wanted eq "NULL"} {
                lappend tie_faults "${group}_$kind/$pin has no $tie in its group"
            } elseif {$net ne $wanted} {
                lappend tie_faults "${group}_$kind/$pin is on [plain [$net getName]], not on ${group}_$tie"
            } else {
                incr tied
            }
        }
    }
}
record tied_inputs [expr {[llength $tie_faults] == 0 && $tied > 0}] [expr {[llength $tie_faults] ? \
    [first_few $tie_faults] : $tied == 0 ? "no spare inputs" : \
    "$tied data and enable inputs on their group's tie cells, no input floating"}]
record open_outputs [expr {[llength $open_faults] == 0 && $open > 0}] [expr {[llength $open_faults] ? \
    [first_few $open_faults] : $open == 0 ? "no spare outputs" : "$open gate and tck flop outputs without a load"}]

# ----------------------------------------------------------------------------
# Clock and scan of the spare flops
# ----------------------------------------------------------------------------
# The clock pin's path back to its port, through buffers and inverters
# only: the port reached, or the cell that stopped the walk
proc clock_path {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return [list "" "a floating clock pin"]
        }
        foreach bterm [$net getBTerms] {
            return [list [$bterm getName] ""]
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq ""} {
            return [list "" "an undriven net [plain [$net getName]]"]
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master] || [set iterm [$driver findITerm A]] eq "NULL"} {
            return [list "" "[plain [$driver getName]] ($master)"]
        }
    }
    return [list "" "a path over 64 cells"]
}

set tree_faults {}
set on_tree 0
set scan_faults {}
set spare_flops [dict create clk {} tck {}]
foreach group [lsort [dict keys $groups]] {
    set clock [dict get $groups $group clock]
    dict for {kind inst} [dict get $groups $group cells] {
        if {![string match dff* $kind]} {
            continue
        }
        dict lappend spare_flops $clock [plain [$inst getName]]
        lassign [clock_path [$inst findITerm CLK]] port stop
        if {$port ne $clock} {
            lappend tree_faults "${group}_$kind reaches [expr {$port ne "" ? "port $port" : $stop}], not port $clock"
        } else {
            incr on_tree
        }
        if {$clock eq "clk"} {
            lassign [clock_path [$inst findITerm SE]] port stop
            if {$port ne "scan_en"} {
                lappend scan_faults "${group}_$kind/SE reaches [expr {$port ne "" ? "port $port" : $stop}], not scan_en"
            }
        }
    }
}
record flops_on_tree [expr {[llength $tree_faults] == 0 && $on_tree > 0}] [expr {[llength $tree_faults] ? \
    [first_few $tree_faults] : $on_tree == 0 ? "no spare flops" : \
    "$on_tree spare flops reach their clock port through buffers and inverters only"}]

# Chains in shift order, from the flow's file or traced in the design
set chains [dict create]
if {$chain_file ne ""} {
    set channel [open $chain_file]
    set chain ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        } elseif {[regexp {^chain (\d+) .*registers (\d+) lockups \d+ (\S+)$} $line -> chain stated ended]} {
            dict set chains $chain [dict create ended [expr {$ended eq "complete"}] stated $stated registers {}]
        } elseif {$chain ne "" && [regexp {^\s+\d+\s+(\S+)\s+\S+\s+[01]\s+[01]\s*$} $line -> name]} {
            dict with chains $chain {
                lappend registers [plain $name]
            }
        } elseif {![regexp {^\s+lockup\s+\S+\s+\S+\s*$} $line]} {
            close $channel
            give_up "cannot read '$line' of $chain_file"
        }
    }
    close $channel
    dict for {chain entry} $chains {
        if {[llength [dict get $entry registers]] != [dict get $entry stated]} {
            give_up "$chain_file states [dict get $entry stated] registers in chain $chain and lists\
                [llength [dict get $entry registers]]"
        }
    }
} else {
    foreach entry [trace_scan_chains $block $scan_chains] {
        lassign $entry chain ended cells
        set registers [lmap cell $cells {expr {[lindex $cell 1] eq "flop" ? [plain [lindex $cell 0]] : [continue]}}]
        dict set chains $chain [dict create ended $ended stated [llength $registers] registers $registers]
    }
}

set on_chain [dict create]
set lengths {}
dict for {chain entry} $chains {
    if {![dict get $entry ended]} {
        lappend scan_faults "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths [llength [dict get $entry registers]]
    foreach name [dict get $entry registers] {
        dict set on_chain $name $chain
    }
}
set stitched 0
foreach name [dict get $spare_flops clk] {
    if {[dict exists $on_chain $name]} {
        incr stitched
    } else {
        lappend scan_faults "$name is on no chain"
    }
}
foreach name [dict get $spare_flops tck] {
    if {[dict exists $on_chain $name]} {
        lappend scan_faults "$name of tck is on chain [dict get $on_chain $name]"
    }
}
if {[dict size $chains] != $scan_chains} {
    lappend scan_faults "[dict size $chains] chains, not $scan_chains"
}
set longest [expr {[llength $lengths] ? [tcl::mathfunc::max {*}$lengths] : 0}]
set shortest [expr {[llength $lengths] ? [tcl::mathfunc::min {*}$lengths] : 0}]
if {$longest - $shortest > max(1, floor(0.02 * $longest))} {
    lappend scan_faults "chains of $shortest to $longest registers, more than 2% apart"
}
set chain_text [format "%d clk spare flops on the %d chains of %d to %d registers (%.2f%%), SE on scan_en, %s" \
    $stitched [dict size $chains] $shortest $longest [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 0.0}] \
    [expr {$chain_file ne "" ? "read from [file tail $chain_file]" : "traced"}]]
record flops_on_chains [expr {[llength $scan_faults] == 0 && $stitched > 0}] [expr {[llength $scan_faults] ? \
    [first_few $scan_faults] : $stitched == 0 ? "no clk spare flops" : $chain_text}]

# ----------------------------------------------------------------------------
# Placement status
# ----------------------------------------------------------------------------
if {$placed} {
    set loose {}
    set spare_count 0
    dict for {group entry} $groups {
        dict for {kind inst} [dict get $entry cells] {
            incr spare_count
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                lappend loose "${group}_$kind [string tolower [$inst getPlacementStatus]]"
            }
        }
    }
    record placement [expr {[llength $loose] == 0 && $spare_count > 0}] [expr {[llength $loose] ? \
        "[llength $loose] spare cells not fixed: [first_few $loose]" : "$spare_count spare cells fixed"}]
}

# ----------------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------------
# Each IDCODE version bit K (IDCODE bit 28 + K) is one pair, g_high (drive
# tie-high, other tie-low) or g_low, whose loaded cell gives the bit. A
# metal change may move the load from u_drive to u_other.
set revision [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^u_tap\.u_revision\.g_bit\[(\d+)\]\.g_(high|low)\.(u_drive|u_other)$} [plain [$inst getName]] \
            -> bit level role]} {
        dict set revision $bit $level $role $inst
    }
}

# Whether a net reaches the D pin of a TAP data register within a few cells
proc reaches_data_register {net} {
    set front [list $net]
    set seen [dict create]
    for {set depth 0} {$depth < 8 && [llength $front] > 0} {incr depth} {
        set next {}
        foreach net $front {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
                    if {[string match u_tap.dr_shift* [plain [$inst getName]]]} {
                        return 1
                    }
                    continue
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL" &&
                        ![dict exists $seen [$output getNet]]} {
                        dict set seen [$output getNet] 1
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set front $next
    }
    return 0
}

set revision_faults {}
set astray [dict create]
set read_version 0
set drivers {}
set pairs {}
for {set bit 0} {$bit < 4} {incr bit} {
    set levels [expr {[dict exists $revision $bit] ? [dict keys [dict get $revision $bit]] : {}}]
    if {[llength $levels] != 1 || [dict size [dict get $revision $bit [lindex $levels 0]]] != 2} {
        lappend revision_faults "bit $bit has [expr {[llength $levels] ? "cells of [join $levels { and }]" : "no revision cells"}]"
        lappend drivers -
        continue
    }
    set level [lindex $levels 0]
    set pair [dict get $revision $bit $level]
    set prefix "g_bit\[$bit\].g_$level"
    set wanted [expr {$level eq "high" ? {u_drive TIEHIx1 u_other TIELOx1} : {u_drive TIELOx1 u_other TIEHIx1}}]
    set loaded {}
    dict for {role cell} $wanted {
        set inst [dict get $pair $role]
        set master [[$inst getMaster] getName]
        if {![string match ${cell}_ASAP7_75t_* $master]} {
            lappend revision_faults "$prefix.$role is $master"
        }
        set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
        if {[llength [loads_of $net]] > 0} {
            lappend loaded $role $inst $net
        }
    }
    if {[llength $loaded] != 3} {
        lappend revision_faults "bit $bit has [expr {[llength $loaded] ? "both cells" : "neither cell"}] loaded"
        lappend drivers -
    } else {
        lassign $loaded role inst net
        set value [string match TIEHI* [[$inst getMaster] getName]]
        set read_version [expr {$read_version | ($value << $bit)}]
        lappend drivers [string range $role 2 end]
        if {$value != (($version >> $bit) & 1)} {
            lappend revision_faults "bit $bit reads $value from $prefix.$role, version $version wants [expr {($version >> $bit) & 1}]"
        }
        if {![reaches_data_register $net]} {
            lappend revision_faults "$prefix.$role drives no TAP data register"
        }
    }

    # The two cells abut in one row, fixed, beside the TAP
    if {$placed} {
        set drive [[dict get $pair u_drive] getBBox]
        set other [[dict get $pair u_other] getBBox]
        if {[$drive yMin] != [$other yMin] || ([$drive xMax] != [$other xMin] && [$other xMax] != [$drive xMin])} {
            lappend revision_faults "$prefix cells do not abut"
        }
        foreach role {u_drive u_other} {
            set inst [dict get $pair $role]
            if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
                lappend revision_faults "$prefix.$role is [string tolower [$inst getPlacementStatus]]"
            }
            if {![beside_tap {*}[centre_of $inst]]} {
                dict lappend astray [region_of {*}[centre_of $inst]] $inst
            }
        }
    }
}
dict for {region cells} $astray {
    lappend revision_faults "[llength $cells] revision cells stand in $region, not beside the TAP in $tap_region"
}
set idcode [format "0x%08X" [expr {($read_version << 28) | 0x05F75001}]]
record revision [expr {[llength $revision_faults] == 0}] [expr {[llength $revision_faults] ? [first_few $revision_faults] : \
    "version $read_version ($idcode) as expected, bits 28 to 31 from [join $drivers {, }][expr {$placed ? \
        ", each pair abutting and fixed beside the TAP in $tap_region" : ""}]"}]

# ----------------------------------------------------------------------------
# Summary by region
# ----------------------------------------------------------------------------
puts [format "%-16s %-5s %s" check result detail]
foreach entry $results {
    puts [format "%-16s %-5s %s" {*}$entry]
}
puts ""
puts "Spare cells by region"
puts [format "%-14s %5s %5s %6s %6s %6s %6s %6s %6s %6s %9s" region clk tck cells "flop L" "gate L" "gate SL" \
    "tie L" other worst "area um2"]
set totals [lrepeat 8 0]
set total_area 0.0
foreach region [concat $region_names [expr {$placed ? {} : {netlist}}]] {
    set row {}
    foreach clock {clk tck} {
        lappend row [expr {[dict exists $group_count [list $region $clock]] ? [dict get $group_count [list $region $clock]] : 0}]
    }
    set cells 0
    set sorted [dict create flop_L 0 logic_L 0 logic_SL 0 tie_L 0 other 0]
    dict for {key count} $kind_count {
        lassign $key place class vt
        if {$place ne $region} {
            continue
        }
        incr cells $count
        dict incr sorted [expr {[dict exists $sorted ${class}_$vt] ? "${class}_$vt" : "other"} ] $count
    }
    lappend row $cells {*}[dict values $sorted]
    set worst -
    if {$placed} {
        set distances [lmap clock {clk tck} {expr {[dict exists $reach [list $region $clock]] && \
            [dict exists $group_count [list $region $clock]] ? [dict get $reach [list $region $clock] worst] : [continue]}}]
        if {[llength $distances]} {
            set worst [format %.2f [tcl::mathfunc::max {*}$distances]]
        }
    }
    set area [expr {[dict exists $area_by_region $region] ? [dict get $area_by_region $region] : 0.0}]
    puts [format "%-14s %5d %5d %6d %6d %6d %6d %6d %6d %6s %9.2f" $region {*}$row $worst $area]
    set totals [lmap total $totals value $row {expr {$total + $value}}]
    set total_area [expr {$total_area + $area}]
}
puts [format "%-14s %5d %5d %6d %6d %6d %6d %6d %6d %6s %9.2f" total {*}$totals - $total_area]
if {$placed} {
    puts ""
    puts [format "Registers and clock gates by region and clock, reach %.1f um to a group's centre" $spare_reach]
    puts [format "%-14s %-5s %9s %6s %9s %7s" region clock registers groups "worst um" beyond]
    foreach row $reach_table {
        puts [format "%-14s %-5s %9d %6d %9s %7d" {*}$row]
    }
}
puts ""
puts "spare check ([file tail $source_file], version $version): [expr {[llength $results] - $failures}] passed,\
    $failures failed[expr {$placed ? "" : ", netlist only, so the reach, placement and abutment go unchecked"}]"
exit [expr {$failures > 0 ? 1 : 0}]
