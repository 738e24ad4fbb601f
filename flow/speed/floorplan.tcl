# ============================================================================
# floorplan.tcl : release 1.0's floorplan under the 1.0 GHz netlist
# ============================================================================

source [file join [file dirname [info script]] .. session.tcl]
source [file join [file dirname [info script]] config.tcl]

read_libraries
read_physical_libraries
read_verilog $netlist_file
link_design $design_top
read_constraints
stage_hook floorplan

# ----------------------------------------------------------------------------
# Die, rows, tracks and pins
# ----------------------------------------------------------------------------
# Read from a copy of release 1.0's floorplan without its cells, nets and
# keep-outs, whose names follow release 1.0's netlist
if {![file readable $released_floorplan]} {
    error "floorplan: cannot read release 1.0's floorplan $released_floorplan"
}
set source [open $released_floorplan]
set outline_def $results_dir/released_outline.def
set target [open $outline_def w]
set skip ""
while {[gets $source line] >= 0} {
    if {$skip eq "" && [regexp {^(COMPONENTS|NETS|SPECIALNETS|BLOCKAGES) } $line -> skip]} {
        continue
    }
    if {$skip ne ""} {
        if {[regexp "^END $skip" $line]} {
            set skip ""
        }
        continue
    }
    puts $target $line
}
close $source
close $target
read_def -floorplan_initialize $outline_def

# ----------------------------------------------------------------------------
# Placed cells and keep-outs
# ----------------------------------------------------------------------------
# The tables and their clock gates stay fixed where release 1.0 placed them.
# Taps and end caps are made again under release 1.0's names and places.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set channel [open $released_floorplan]
set section ""
set placed 0
set created 0
set keepouts 0
while {[gets $channel line] >= 0} {
    if {[regexp {^(COMPONENTS|BLOCKAGES) } $line -> section]} {
        continue
    }
    if {[regexp {^END (COMPONENTS|BLOCKAGES)} $line]} {
        set section ""
        continue
    }
    if {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) (\S+) .*\+ (FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)} \
            $line -> name master status x y orient]} {
        set name [string map {\\ {}} $name]
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
            incr created
        } elseif {[[$inst getMaster] getName] ne $master} {
            error "floorplan: $name is [[$inst getMaster] getName] here and $master in release 1.0"
        }
        $inst setOrient [dict get {N R0 S R180 W R90 E R270 FN MY FS MX FW MXR90 FE MYR90} $orient]
        $inst setLocation $x $y
        $inst setPlacementStatus [dict get {FIXED FIRM FIRM FIRM PLACED PLACED} $status]
        incr placed
    }
    if {$section eq "BLOCKAGES" && [regexp {PLACEMENT \+ SOFT RECT \( (\d+) (\d+) \) \( (\d+) (\d+) \)} \
            $line -> x0 y0 x1 y1]} {
        create_blockage -region [lmap value [list $x0 $y0 $x1 $y1] {expr {double($value) / $dbu}}] -soft
        incr keepouts
    }
}
close $channel
puts "floorplan: $placed cells placed as in release 1.0 ($created taps made), $keepouts soft keep-outs"

save_stage 1_floorplan
