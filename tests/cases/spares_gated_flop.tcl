# ============================================================================
# spares_gated_flop.tcl : bad layout, a spare flop behind a clock gate
# ============================================================================
# expect: flops_on_tree (ICG

# The first clk spare flop moves from its tree leaf to the output of the
# first clock gate found
set block [ord::get_db_block]
set gate_net NULL
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]] && [[$inst findITerm GCLK] getNet] ne "NULL"} {
        set gate_net [[$inst findITerm GCLK] getNet]
        break
    }
}
set flop NULL
foreach inst [$block getInsts] {
    if {[string match spare_clk_*_dff0 [$inst getName]]} {
        set flop $inst
        break
    }
}
if {$gate_net eq "NULL" || $flop eq "NULL"} {
    error "no clock gate or no clk spare flop"
}
[$flop findITerm CLK] disconnect
[$flop findITerm CLK] connect $gate_net
