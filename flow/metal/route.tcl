# ============================================================================
# route.tcl : the changed nets routed around every other net, held
# ============================================================================

source [file join [file dirname [info script]] .. session.tcl]
source [file join [file dirname [info script]] config.tcl]

# A session of its own from the edited DEF. The router moves wires of other
# nets to make way, so each of them becomes a special net whose shapes are
# special wires, which it leaves alone. Only this session's route of the
# changed nets is kept.
read_physical_libraries
read_def $results_dir/12_metal_edit.def
stage_hook metal_route
set block [ord::get_db_block]

# The version bits' nets were changed in place and are held with the rest
set changed {}
set channel [open $results_dir/metal_nets.txt]
foreach line [split [string trim [read $channel]] \n] {
    if {[lindex $line 1] ne "version"} {
        lappend changed [lindex $line 0]
    }
}
close $channel

proc via_origin {shape via} {
    set box [$via getBBox]
    return [list [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}]]
}

# ----------------------------------------------------------------------------
# Held nets
# ----------------------------------------------------------------------------
set held 0
set shapes 0
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[$net getName] in $changed} {
        if {[$net getWire] ne "NULL"} {
            error "metal: changed net [$net getName] still has wire"
        }
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set special [odb::dbSWire_create $net ROUTED]
        $iterator begin $wire
        while {[$iterator next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [via_origin $shape $via] x y
                odb::dbSBox_create $special $via $x $y NONE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] \
                    [$shape yMax] NONE
            }
            incr shapes
        }
        odb::dbWire_destroy $wire
    }
    $net setSpecial
    incr held
}
puts "metal: $held nets held with $shapes shapes, [llength $changed] nets to route"

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
lassign [split $metal_route_layers -] bottom top
set_routing_layers -signal $metal_route_layers -clock $metal_route_layers
global_route
detailed_route -output_drc $reports_dir/13_metal_route_drc.rpt -bottom_routing_layer $bottom \
    -top_routing_layer $top -droute_end_iter $drt_iterations -no_timing -verbose 1

set unrouted {}
foreach name $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {[llength $unrouted] > 0} {
    error "metal: [llength $unrouted] changed nets have no wire: [lrange $unrouted 0 9]"
}
write_def $results_dir/13_metal_route.def
