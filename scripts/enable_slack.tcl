# ============================================================================
# enable_slack.tcl : slack of the tables' enable paths in one mode
# ============================================================================

# Setup slack at each table's chip-enable pin, its clock gate's enable and
# its read flag, on a sign-off's layout and parasitics at one corner. The
# ECO's gates sit on these paths.
proc give_up {message} {
    puts "enable slack: cannot run: $message"
    exit 2
}

foreach name {SLACK_ODB SLACK_SPEF SLACK_MODE SLACK_CORNER} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
foreach file [list $::env(SLACK_ODB) $::env(SLACK_SPEF) constraints/sfu_$::env(SLACK_MODE).sdc] {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}

# The layout's own library list, by the corner's role
source flow/config.tcl
set corner $::env(SLACK_CORNER)
set role [lindex [lsearch -inline -exact -index 1 [lmap {name code} $corner_code {list $name $code}] $corner] 0]
if {$role eq ""} {
    give_up "no corner $corner among $corner_code"
}
foreach library [corner_libs $role] {
    read_liberty $library
}
read_db $::env(SLACK_ODB)
read_spef $::env(SLACK_SPEF)
source constraints/sfu_$::env(SLACK_MODE).sdc
set_propagated_clock [all_clocks]

set rows {}
foreach {kind pattern} {chip_enable *u_macro/ce_in clock_gate *u_macro_gate.u_icg/ENA read_flag *read_pending*/D} {
    set pins [get_pins -quiet $pattern]
    if {[llength $pins] != 12} {
        give_up "found [llength $pins] pins for $kind, not 12"
    }
    foreach pin $pins {
        set path [find_timing_paths -to $pin -path_delay max]
        if {[llength $path] != 1} {
            give_up "no setup path to [get_full_name $pin]"
        }
        lappend rows [list [get_property $path slack] $kind [get_full_name $pin]]
    }
}
puts [format "enable slack: mode %s, corner %s, setup slack in ps, least first" $::env(SLACK_MODE) $corner]
foreach row [lsort -real -index 0 $rows] {
    puts [format "%8.1f  %-12s %s" {*}$row]
}
