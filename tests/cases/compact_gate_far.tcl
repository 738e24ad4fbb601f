# ============================================================================
# compact_gate_far.tcl : bad layout, a table clock gate far from its table
# ============================================================================
# expect: table_clock_gates

# Lane 3's table A keeps its tree buffers, while the clock gate behind them
# moves 20 um south of the clock pin
set block [ord::get_db_block]
set tables [find_tables $block fakeram_256x64]
set gate [macro_clock_driver [dict get $tables 3 a]]
while {$gate ne "" && [string match BUF* [[$gate getMaster] getName]]} {
    set input [[$gate findITerm A] getNet]
    set gate ""
    foreach iterm [$input getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
}
if {$gate eq ""} {
    error "no clock gate found behind lane 3's table A"
}
lassign [$gate getLocation] x y
$gate setPlacementStatus PLACED
$gate setLocation $x [expr {$y - 20 * [$block getDbUnitsPerMicron]}]
