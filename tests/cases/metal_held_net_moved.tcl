# ============================================================================
# metal_held_net_moved.tcl : a start DEF whose held net lies elsewhere
# ============================================================================
# expect: is not as it was
#
# Writes a copy of the start DEF in which the first routed net that the
# rehearsal does not change starts one M2 pitch further east, as if the
# router had moved it. The splice must refuse the rehearsal's DEF against
# this start.
#   tclsh metal_held_net_moved.tcl START.def metal_nets.txt OUT.def

lassign $argv source listing target
set channel [open $listing]
set changed [lmap line [split [string trim [read $channel]] \n] {lindex $line 0}]
close $channel
set channel [open $source]
set text [read $channel]
close $channel

set from [string first "\nNETS " $text]
while {1} {
    set from [string first "\n    - " $text [expr {$from + 1}]]
    set end [string first ";\n" $text $from]
    regexp {^\n    - (\S+)} [string range $text $from [expr {$from + 400}]] -> name
    set statement [string range $text $from $end]
    if {$name ni $changed && [regexp {\+ ROUTED M2 \( (\d+) (\d+) \)} $statement -> x y]} {
        break
    }
    set from $end
}
set moved [regsub {\+ ROUTED M2 \( \d+ } $statement "+ ROUTED M2 ( [expr {$x + 36}] "]
set text [string replace $text $from $end $moved]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "metal case: net $name moved by 36 nm"
