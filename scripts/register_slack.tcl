# ============================================================================
# register_slack.tcl : slack of the paths that one register starts
# ============================================================================

# Setup and hold slack from a register's clock pin to every endpoint it
# reaches, by kind of endpoint, on a sign-off's layout and parasitics at
# one corner and under one mode file. A register that the mode holds
# constant starts no timed path, and the report then counts none.
proc give_up {message} {
    puts "register slack: cannot run: $message"
    exit 2
}

foreach name {SLACK_ODB SLACK_SPEF SLACK_SDC SLACK_CORNER SLACK_FROM} {
    if {![info exists ::env($name)]} {
        give_up "$name is not set"
    }
}
foreach file [list $::env(SLACK_ODB) $::env(SLACK_SPEF) $::env(SLACK_SDC)] {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}

# Libraries by the corner's role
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
source $::env(SLACK_SDC)
set_propagated_clock [all_clocks]

# Start point
set clock_pins [get_pins -quiet $::env(SLACK_FROM)/CLK]
if {[llength $clock_pins] != 1} {
    give_up "$::env(SLACK_FROM) matches [llength $clock_pins] register clock pins, not 1"
}
set start [get_full_name $clock_pins]

# Endpoint kinds
proc endpoint_kind {pin} {
    foreach {kind pattern} {
        table_pin    *u_macro/*
        clock_gate   *u_icg/ENA
        register     */D
        scan_input   */SI
    } {
        if {[string match $pattern $pin]} {
            return $kind
        }
    }
    return other
}

set rows {}
foreach {check delay} {setup max hold min} {
    set paths [find_timing_paths -from $clock_pins -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 \
                   -unique_paths_to_endpoint]
    set worst [dict create]
    set count [dict create]
    foreach path $paths {
        set pin [get_full_name [get_property $path endpoint]]
        set kind [endpoint_kind $pin]
        set slack [get_property $path slack]
        dict incr count $kind
        if {![dict exists $worst $kind] || $slack < [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $slack $pin]
        }
    }
    foreach kind [lsort [dict keys $count]] {
        lappend rows [list $check $kind [dict get $count $kind] {*}[dict get $worst $kind]]
    }
    if {[dict size $count] == 0} {
        lappend rows [list $check none 0 0.0 -]
    }
}

puts [format "register slack: from %s, %s, corner %s" $start [file tail $::env(SLACK_SDC)] $corner]
puts [format "%-6s %-11s %9s %10s  %s" check kind endpoints "worst ps" "worst endpoint"]
foreach row $rows {
    puts [format "%-6s %-11s %9d %10.1f  %s" {*}$row]
}
