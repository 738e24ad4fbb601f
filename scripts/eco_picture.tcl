# ============================================================================
# eco_picture.tcl : PNG of the ECO's cells on the layout
# ============================================================================

source [file join [file dirname [info script]] .. flow config.tcl]

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $macro_lef
if {[catch {read_def $::env(PICTURE_DEF)} message]} {
    puts "picture: $message"
    exit 1
}

# Placement only, with the ECO's cells and the nets they drive highlighted
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]
set options {}
lappend options "Nets/Power" false "Nets/Ground" false "Nets/Signal" false "Nets/Clock" false
lappend options "Instances/Physical/*" false
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
    lappend options "Layers/$layer" false
}
set arguments {}
foreach {control value} $options {
    lappend arguments -display_option [list $control $value]
}

set pattern [expr {[info exists ::env(PICTURE_CELLS)] ? $::env(PICTURE_CELLS) : "eco_table_quiet_* eco_scan_en_*"}]
set cells [get_cells $pattern]
if {[llength $cells] == 0} {
    puts "picture: no cell matches $pattern"
    exit 1
}

# The viewer cannot highlight without its window, so the picture shows the
# die exactly and the cells' centres go out in pixels for the markers
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die xMax] / double($dbu)}]
set height [expr {[$die yMax] / double($dbu)}]
set channel [open $::env(PICTURE_MARKS) w]
foreach cell $cells {
    set box [[sta::sta_to_db_inst $cell] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    puts $channel [format "%d %d %s" [expr {round($x / $resolution)}] [expr {round(($height - $y) / $resolution)}] [get_full_name $cell]]
}
close $channel
puts "picture: [llength $cells] cells marked"
if {[catch {save_image -area [list 0 0 $width $height] -resolution $resolution {*}$arguments $::env(PICTURE_PNG)} message]} {
    puts "picture: $message"
    exit 1
}
