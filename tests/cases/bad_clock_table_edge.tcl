# ============================================================================
# bad_clock_table_edge.tcl : one table clocked straight from an ICGx1
# ============================================================================
# expect: slew

# The first table's clock pin is taken off the buffer at the pin and joined
# to its gate's output, and the gate goes back to the RTL's ICGx1, as the
# tables were clocked before run 19. The buffer is left in place with no
# load, so that the parasitics still match the layout.
set block [ord::get_db_block]
set table ""
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $macro_master} {
        set table $inst
        break
    }
}
if {$table eq ""} {
    error "no instance of $macro_master"
}
set clock_term [$table findITerm clk]
set buffer [macro_clock_driver $table]
if {$buffer eq "" || [$buffer findITerm A] eq "NULL"} {
    error "the clock of [$table getName] does not come from a buffer"
}
set gate_net [[$buffer findITerm A] getNet]
set gate ""
foreach iterm [$gate_net getITerms] {
    if {[$iterm isOutputSignal]} {
        set gate [$iterm getInst]
    }
}
if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
    error "no clock gate ahead of [$buffer getName]"
}
$clock_term disconnect
$clock_term connect $gate_net
$gate swapMaster [[ord::get_db] findMaster ICGx1_ASAP7_75t_L]
puts "case: [$table getName] clocked from [$gate getName] as ICGx1_ASAP7_75t_L"
