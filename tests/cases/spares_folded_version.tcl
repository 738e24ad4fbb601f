# ============================================================================
# spares_folded_version.tcl : bad netlist, version bits folded by synthesis
# ============================================================================
# expect: revision no revision cells

# Synthesis without the keep attributes leaves one plain tie cell for each
# bit's net and drops every unloaded revision cell
set block [ord::get_db_block]
set folded 0
foreach inst [$block getInsts] {
    if {![string match u_tap.u_revision.* [$inst getName]]} {
        continue
    }
    set output ""
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set output $iterm
        }
    }
    set net [expr {$output eq "" ? "NULL" : [$output getNet]}]
    set loaded 0
    if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                set loaded 1
            }
        }
    }
    if {$loaded} {
        set tie [odb::dbInst_create $block [$inst getMaster] "folded_tie_$folded"]
        lassign [$inst getLocation] x y
        $tie setLocation $x $y
        $tie setPlacementStatus PLACED
        odb::dbInst_destroy $inst
        [lindex [lmap iterm [$tie getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] connect $net
        incr folded
    } else {
        odb::dbInst_destroy $inst
    }
}
if {$folded == 0} {
    error "no revision cell drives a load"
}
