# ============================================================================
# eco_edit.tcl : release 1.1 cells and connections, globally routed
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source [file join [file dirname [info script]] eco_config.tcl]
source scripts/design_query.tcl
source scripts/eco_sites.tcl

read_libraries
read_db $eco_start_db
read_constraints 1
stage_hook eco_edit
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set start_cells [llength [$block getInsts]]
global_route -start_incremental
set eco_keepout_boxes [eco_keepouts $block [expr {$macro_halo + $eco_table_clear}]]
set rows [eco_row_index $block]
set touched {}
set cut {}

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "eco: [$inst getName] has no output"
}

proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc driver_of {net} {
    set iterm [$net getFirstOutput]
    if {$iterm eq "NULL"} {
        error "eco: net [$net getName] has no driver"
    }
    return [$iterm getInst]
}

# A net that loses a pin is cut from it and routed again; a net that only
# gains one keeps its wire and is extended
proc reconnect {iterm net} {
    global touched cut
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        lappend touched $old
        lappend cut $old
        $iterm disconnect
    }
    $iterm connect $net
    lappend touched $net
}

# ----------------------------------------------------------------------------
# scan_en and its polarity on every net of its buffer tree
# ----------------------------------------------------------------------------
set scan_en_net [[$block findBTerm scan_en] getNet]
set polarity [dict create [$scan_en_net getName] 0]
set queue [list $scan_en_net]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set master [[[$iterm getInst] getMaster] getName]
        if {![regexp {^(BUF|INV)} $master kind]} {
            continue
        }
        set out [[output_iterm [$iterm getInst]] getNet]
        dict set polarity [$out getName] [expr {[dict get $polarity [$net getName]] ^ ($kind eq "INV")}]
        lappend queue $out
    }
}

# Pins of the true-polarity scan_en nets, where an inverter may tap the
# tree. The port's own net is left alone, so its wire to the pin stays.
set scan_en_taps {}
dict for {name inverted} $polarity {
    if {$inverted} {
        continue
    }
    set net [$block findNet $name]
    if {[llength [$net getBTerms]]} {
        continue
    }
    foreach iterm [$net getITerms] {
        lassign [iterm_centre $iterm] x y
        lappend scan_en_taps [list $x $y $net]
    }
}
puts "eco: scan_en tree of [dict size $polarity] nets, [llength $scan_en_taps] pins on true-polarity nets"

proc nearest_scan_en {x y} {
    global scan_en_taps
    set best ""
    set best_distance 0
    foreach tap $scan_en_taps {
        lassign $tap tap_x tap_y net
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Table chip enables held low while scan_en is high
# ----------------------------------------------------------------------------
# The net into each chip-enable pin keeps its driver and its wire, so the
# routing beside the table, and with it the abstract, stays as released.
# The gate goes ahead of that driver instead: at a buffer's input, or at
# the first input of each AND term of an AND-OR cell. Where the driver also
# feeds the table's clock gate and read flag, those see the gated enable
# too, which changes nothing: scan_en opens the clock gate itself and
# selects the read flag's scan input.
proc gated_inputs {inst} {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master]} {
        return [list [$inst findITerm A]]
    }
    if {[regexp {^AO([0-9])([0-9])x} $master]} {
        return [list [$inst findITerm A1] [$inst findITerm B1]]
    }
    error "eco: no gate is planned ahead of [$inst getName] ($master)"
}

set tables [find_tables $block $macro_master]
set added {}
foreach lane [lsort -integer [dict keys $tables]] {
    foreach table {a b} {
        set macro [dict get $tables $lane $table]
        set enable [[$macro findITerm ce_in] getNet]
        if {$enable eq "NULL"} {
            error "eco: [$macro getName] has no chip-enable net"
        }
        set driver [driver_of $enable]
        lassign [$driver getLocation] driver_x driver_y
        set id $lane$table

        set invert [eco_place_new $block rows $eco_invert_cell eco_scan_en_$id [um $driver_x] [um $driver_y]]
        set scan_en_low [odb::dbNet_create $block eco_scan_en_n_$id]
        lassign [$invert getLocation] invert_x invert_y
        set source [nearest_scan_en $invert_x $invert_y]
        reconnect [$invert findITerm A] $source
        reconnect [$invert findITerm Y] $scan_en_low
        lappend added $invert

        foreach input [gated_inputs $driver] {
            set name [[$input getMTerm] getName]
            set gate [eco_place_new $block rows $eco_gate_cell eco_table_quiet_${id}_$name \
                [um $driver_x] [um $driver_y]]
            set term [$input getNet]
            set gated [odb::dbNet_create $block eco_table_ce_${id}_$name]
            reconnect [$gate findITerm A] $term
            reconnect [$gate findITerm B] $scan_en_low
            reconnect [$gate findITerm Y] $gated
            reconnect $input $gated
            lappend added $gate
            puts [format "eco: table %s gate %s (%s) at %.3f %.3f ahead of %s/%s, scan_en from %s" $id \
                [$gate getName] [[$gate getMaster] getName] [um [lindex [$gate getLocation] 0]] \
                [um [lindex [$gate getLocation] 1]] [$driver getName] $name [$source getName]]
        }
    }
}

# ----------------------------------------------------------------------------
# IDCODE version 2
# ----------------------------------------------------------------------------
# Capture-DR of IDCODE loads bit 28 with 0 and bit 29 with 1, where release
# 1.0 loaded 1 and 0. Each bit's next state is an AO32 cell: (enable and
# A2 and A3) or (hold term). Bit 28's A inputs come from an OR2 of bit 29
# and the Capture-DR decode, and bit 29's from the Shift-DR decode and bit
# 30. The two pairs of A inputs are exchanged and the OR2 takes bit 30
# instead of bit 29, so no cell is added. Each net is checked by its
# driver before it is moved.
proc tap_flop {bit} {
    global block
    set wanted "u_tap.dr_shift\[$bit\]"
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string first $wanted $name] == 0 && [regexp {^[^.]*\.dr_shift\[[0-9]+\](\$\S*)?$} $name]} {
            return $inst
        }
    }
    error "eco: no IDCODE register for bit $bit"
}


proc expect_cell {inst pattern what} {
    if {![string match $pattern [[$inst getMaster] getName]]} {
        error "eco: $what is [$inst getName] ([[$inst getMaster] getName]), not $pattern"
    }
}

# The net that an inverter drives from a register's QN, so its true value
proc register_value_net {flop} {
    foreach iterm [[[$flop findITerm QN] getNet] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] && [string match INV* [[$inst getMaster] getName]]} {
            return [[output_iterm $inst] getNet]
        }
    }
    error "eco: no inverter of [$flop getName]/QN"
}

set next_28 [driver_of [[[tap_flop 28] findITerm D] getNet]]
set next_29 [driver_of [[[tap_flop 29] findITerm D] getNet]]
expect_cell $next_28 AO32* "the next state of IDCODE bit 28"
expect_cell $next_29 AO32* "the next state of IDCODE bit 29"
set bit_29 [register_value_net [tap_flop 29]]
set bit_30 [register_value_net [tap_flop 30]]

set capture_or [[$next_28 findITerm A2] getNet]
if {[[$next_28 findITerm A3] getNet] ne $capture_or} {
    error "eco: bit 28's A2 and A3 differ"
}
set or_cell [driver_of $capture_or]
expect_cell $or_cell OR2* "bit 28's capture term"
if {[[$or_cell findITerm A] getNet] ne $bit_29} {
    error "eco: bit 28's OR2 does not take bit 29 on A"
}
set shift_decode [[$next_29 findITerm A2] getNet]
if {[[$next_29 findITerm A3] getNet] ne $bit_30} {
    error "eco: bit 29's A3 is not bit 30"
}

reconnect [$or_cell findITerm A] $bit_30
reconnect [$next_28 findITerm A2] $shift_decode
reconnect [$next_28 findITerm A3] $bit_29
reconnect [$next_29 findITerm A2] $capture_or
reconnect [$next_29 findITerm A3] $capture_or
puts "eco: IDCODE bits 28 and 29 exchanged at [$next_28 getName] and [$next_29 getName], [$or_cell getName] takes bit 30"

# ----------------------------------------------------------------------------
# Supplies and routes
# ----------------------------------------------------------------------------
global_connect

# Nets that lost a pin give up their wires
foreach net [lsort -unique $cut] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
set rerouted [lsort -unique [lmap net $touched {$net getName}]]
global_route -end_incremental
check_placement -verbose

set channel [open $reports_dir/12_eco_edit.nets w]
puts $channel [join [lsort $rerouted] \n]
close $channel
puts "eco: [llength $added] cells added, [expr {[llength [$block getInsts]] - $start_cells - [llength $added]}] fill cells net, [llength $rerouted] nets to route"
save_stage 12_eco_edit
