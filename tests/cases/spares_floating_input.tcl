# ============================================================================
# spares_floating_input.tcl : bad layout, a spare NAND input left floating
# ============================================================================
# expect: tied_inputs nand0/A is floating

set block [ord::get_db_block]
set gate ""
foreach inst [$block getInsts] {
    if {[string match spare_clk_*_nand0 [$inst getName]]} {
        set gate $inst
        break
    }
}
if {$gate eq ""} {
    error "no spare NAND gate"
}
[$gate findITerm A] disconnect
