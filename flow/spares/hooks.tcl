# ============================================================================
# hooks.tcl : release 3.1's settings at each stage
# ============================================================================

# The compact derivative's settings, which release 3.1 keeps at every
# stage. Its own spare settings are read by its own stages.
source [file join flow compact hooks.tcl]

# The spare flops hang on the clk port net until the tree is built, so that
# the tree builder takes them as sinks, and a fixed or untouchable flop
# stops it. They are freed for the tree and fixed in place again, and kept
# from repair, once both passes of the tree are built.
if {$hook_point eq "cts" && [info commands released_clock_tree_synthesis] eq ""} {
    set spare_flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match spare_*_dff* [$inst getName]]} {
            $inst setDoNotTouch 0
            $inst setPlacementStatus PLACED
            lappend spare_flops $inst
        }
    }
    rename clock_tree_synthesis released_clock_tree_synthesis
    proc clock_tree_synthesis {args} {
        released_clock_tree_synthesis {*}$args
        if {[incr ::spare_tree_passes] == 2} {
            foreach inst $::spare_flops {
                $inst setPlacementStatus FIRM
                $inst setDoNotTouch 1
            }
            puts "spares: [llength $::spare_flops] spare flops fixed after the tree"
        }
    }
}

# Global-route repair sizes thousands of cells to SLVT at once for a few ps
# on one endpoint, so release 2.0's SLVT recovery follows it. Its aim is
# release 3.0's share, since the spares add only their own SLVT gates.
if {$hook_point eq "global_route"} {
    set ::slvt_aim 12.0
}

# The port registers' group is fitted after the tree and its padding, at
# the start of the repair behind the tree
if {$hook_point eq "cts" && [info commands released_repair_design] eq ""} {
    source [file join flow spares port_group.tcl]
    rename repair_design released_repair_design
    proc repair_design {args} {
        if {![info exists ::port_group_fitted]} {
            set ::port_group_fitted 1
            fit_port_group
        }
        released_repair_design {*}$args
    }
}
