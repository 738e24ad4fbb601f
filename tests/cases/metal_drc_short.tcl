# ============================================================================
# metal_drc_short.tcl : a rehearsal DEF with a wire across another net
# ============================================================================
# expect: breaks the rules
#
# Writes a copy of the rehearsal's final DEF in which the first routed
# changed net also carries a copy of a neighbouring net's first M2 run, a
# short that the router's checker must mark.
#   tclsh metal_drc_short.tcl FINAL.def metal_nets.txt OUT.def

lassign $argv source listing target
set channel [open $listing]
set changed [lmap line [split [string trim [read $channel]] \n] {lindex $line 0}]
close $channel
set channel [open $source]
set text [read $channel]
close $channel

# The first changed net with wire, and the run of the next net that has one
set from [string first "\nNETS " $text]
set victim ""
set run ""
while {$run eq ""} {
    set from [string first "\n    - " $text [expr {$from + 1}]]
    set end [string first ";\n" $text $from]
    if {$from < 0 || $end < 0} {
        error "metal case: no changed net with a neighbour to short"
    }
    regexp {^\n    - (\S+)} [string range $text $from [expr {$from + 400}]] -> name
    set statement [string range $text $from $end]
    if {$victim eq "" && $name in $changed && [string match "*+ ROUTED*" $statement]} {
        set victim $name
        set victim_end $end
    } elseif {$victim ne "" && [regexp {(?:ROUTED|NEW) (M2 \( \d+ \d+ \) \( \d+ \* \))} $statement -> run]} {
        set neighbour $name
    }
    set from $end
}
set text [string replace $text $victim_end $victim_end "\n      NEW $run ;"]
set channel [open $target w]
puts -nonewline $channel $text
close $channel
puts "metal case: net $victim carries the M2 run $run of $neighbour"
