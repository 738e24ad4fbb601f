# ============================================================================
# bad_scan_enable_slow.tcl : scan_en port buffers slowed past the limit
# ============================================================================
# expect: delay

# Every cell on the port's net gets 2.6 ns on each arc, more than the whole
# limit, so each pin behind it is late whatever the wires add
set scan_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set slowed 0
foreach iterm [$scan_net getITerms] {
    if {![$iterm isInputSignal]} {
        continue
    }
    set name [get_full_name [get_cells [[$iterm getInst] getName]]]
    set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/Y] 2600
    incr slowed
}
if {$slowed == 0} {
    error "scan_en drives no cell"
}
