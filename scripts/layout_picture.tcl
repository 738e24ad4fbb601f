# ============================================================================
# layout_picture.tcl : PNG of a layout DEF for the documents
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

set mode [expr {[info exists ::env(PICTURE_MODE)] ? $::env(PICTURE_MODE) : "placement"}]
# Coarser than 0.25 um a pixel, the viewer no longer draws single cells
set resolution [expr {[info exists ::env(PICTURE_RESOLUTION)] ? $::env(PICTURE_RESOLUTION) : 0.25}]

set options {}
lappend options "Nets/Power" false "Nets/Ground" false
lappend options "Instances/Physical/*" false
if {$mode eq "placement"} {
    lappend options "Nets/Signal" false "Nets/Clock" false
    foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V0 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
        lappend options "Layers/$layer" false
    }
} else {
    foreach layer {M8 M9 V7 V8 V9} {
        lappend options "Layers/$layer" false
    }
}

set arguments {}
foreach {control value} $options {
    lappend arguments -display_option [list $control $value]
}
if {[catch {save_image -resolution $resolution {*}$arguments $::env(PICTURE_PNG)} message]} {
    puts "picture: $message"
    exit 1
}
