# ============================================================================
# bad_clock_early_table.tcl : one table clocked ahead of its gate
# ============================================================================
# expect: table

# The first table's clock pin is taken off the buffer behind its clock gate
# and joined to the gate's own clock input, so the table captures a gate and
# a buffer delay earlier than the registers that launch its address.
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
set gate [macro_clock_driver $table]
if {$gate ne "" && [$gate findITerm A] ne "NULL"} {
    set buffer $gate
    set gate ""
    foreach iterm [[[$buffer findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set gate [$iterm getInst]
        }
    }
}
if {$gate eq "" || [$gate findITerm CLK] eq "NULL"} {
    error "the clock of [$table getName] does not come from a clock gate"
}
$clock_term disconnect
$clock_term connect [[$gate findITerm CLK] getNet]
puts "case: [$table getName] clocked from the input of [$gate getName]"
