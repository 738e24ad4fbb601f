# ============================================================================
# bad_clock_late_branch.tcl : one clock leaf buffer swapped for a weak one
# ============================================================================
# expect: skew

# The cell that drives the first register's clock pin
set register_clock [lindex [all_registers -clock clk -edge_triggered -clock_pins] 0]
set driver [get_pins -of_objects [get_nets -of_objects $register_clock] -filter "direction == output"]
if {[llength $driver] != 1} {
    error "no single driver on the clock net of [get_full_name $register_clock]"
}
set block [ord::get_db_block]
set leaf [$block findInst [get_full_name [get_cells -of_objects $driver]]]
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
if {$leaf eq "NULL" || $weak eq "NULL"} {
    error "cannot find the leaf buffer or HB1xp67_ASAP7_75t_R"
}
puts "case: [$leaf getName] ([[$leaf getMaster] getName]) becomes [$weak getName]"
$leaf swapMaster $weak
