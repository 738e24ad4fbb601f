# ============================================================================
# splice.tcl : routed changed nets put into the edited DEF, and checked
# ============================================================================

source [file join flow config.tcl]
source [file join [file dirname [info script]] config.tcl]

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# The text before a section, the section's statements as a name and text
# each, and the text after it
proc split_section {text section} {
    set start [string first "\n$section " $text]
    set end [string first "\nEND $section\n" $text]
    if {$start < 0 || $end < 0} {
        error "metal: no $section section"
    }
    set head_end [string first "\n" $text [expr {$start + 1}]]
    set head [string range $text 0 $head_end]
    set body [string range $text [expr {$head_end + 1}] $end]
    set tail [string range $text [expr {$end + 1}] end]
    set statements {}
    set name ""
    set lines {}
    foreach line [split [string trimright $body \n] \n] {
        if {$name eq "" && [regexp {^    - (\S+)} $line -> name]} {
            set lines {}
        }
        if {$name eq ""} {
            error "metal: $section holds a line outside a statement: $line"
        }
        lappend lines $line
        if {[string index [string trimright $line] end] eq ";"} {
            lappend statements $name [join $lines \n]
            set name ""
        }
    }
    if {$name ne ""} {
        error "metal: $section ends inside the statement of $name"
    }
    return [list $head $statements $tail]
}

proc section_text {text section} {
    set start [string first "\n$section " $text]
    set end [string first "\nEND $section\n" $text]
    if {$start < 0 || $end < 0} {
        error "metal: no $section section"
    }
    return [string range $text $start $end]
}

set changed [dict create]
set channel [open $results_dir/metal_nets.txt]
foreach line [split [string trim [read $channel]] \n] {
    dict set changed [lindex $line 0] [lindex $line 1]
}
close $channel

set start  [read_text $metal_start_def]
set edited [read_text $results_dir/12_metal_edit.def]
set routed [read_text $results_dir/13_metal_route.def]

# Vias of the route must be the edited layout's, since only the library's
# own are drawn
if {[section_text $edited VIAS] ne [section_text $routed VIAS]} {
    error "metal: the route wrote vias that the edited DEF lacks"
}

# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------
lassign [split_section $routed NETS] - routed_nets -
set wiring [dict create]
foreach {name statement} $routed_nets {
    if {[dict exists $changed $name] && [dict get $changed $name] ne "version"} {
        dict set wiring $name $statement
    }
}
lassign [split_section $edited NETS] head edited_nets tail
dict for {name kind} $changed {
    if {$kind eq "version"} {
        dict set wiring $name [dict get $edited_nets $name]
    }
}
if {[dict size $wiring] != [dict size $changed]} {
    error "metal: the route holds [dict size $wiring] of the [dict size $changed] changed nets"
}
if {"$head[join [dict values $edited_nets] \n]\n$tail" ne $edited} {
    error "metal: the NETS section of the edited DEF does not read back as written"
}
set output {}
foreach {name statement} $edited_nets {
    lappend output [expr {[dict exists $wiring $name] ? [dict get $wiring $name] : $statement}]
}
set final "$head[join $output \n]\n$tail"

# ----------------------------------------------------------------------------
# Checks against the start
# ----------------------------------------------------------------------------
# Every section but NETS must be the start's byte for byte, and so must the
# statement of every net that did not change
lassign [split_section $start NETS] start_head start_nets start_tail
if {$start_head ne $head || $start_tail ne $tail} {
    error "metal: the DEF outside its nets differs from the start"
}
set kept 0
set rerouted 0
set edited_in_place 0
set unwired 0
set start_names [dict keys $start_nets]
if {$start_names ne [dict keys $edited_nets]} {
    error "metal: the nets are not the start's, in the start's order"
}
foreach {name statement} $edited_nets {
    if {[dict exists $changed $name]} {
        if {[dict get $wiring $name] eq [dict get $start_nets $name]} {
            error "metal: changed net $name is as it was"
        }
        if {[dict get $changed $name] eq "version"} {
            incr edited_in_place
        } elseif {[string match "*+ ROUTED*" [dict get $wiring $name]]} {
            incr rerouted
        } else {
            incr unwired
        }
    } elseif {$statement ne [dict get $start_nets $name]} {
        error "metal: net $name is not as it was"
    } else {
        incr kept
    }
}

file mkdir $final_dir
set channel [open $final_dir/sfu_final.def w]
puts -nonewline $channel $final
close $channel
puts "metal: [dict size $changed] nets changed: $rerouted routed again, $edited_in_place version bits wired in place,\
    $unwired with no wire"
puts "metal: $kept other nets and every other section byte for byte as at the start"
