# ============================================================================
# bad_clock_late_branch.tcl : eight weak buffers ahead of one register
# ============================================================================
# expect: skew

# The first register's clock pin is moved behind a chain of eight weak
# buffers, which delays that sink by far more than the skew limit whatever
# the size of its leaf cluster.
set register_clock [lindex [all_registers -clock clk -edge_triggered -clock_pins] 0]
set block [ord::get_db_block]
set pin_name [get_full_name $register_clock]
set register [sta::sta_to_db_inst [get_cells -of_objects $register_clock]]
set weak [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
if {$register eq "NULL" || $weak eq "NULL"} {
    error "cannot find the register of $pin_name or HB1xp67_ASAP7_75t_R"
}
set clock_term [$register findITerm [get_property $register_clock lib_pin_name]]
set source [$clock_term getNet]
set location [$register getLocation]
$clock_term disconnect

for {set stage 0} {$stage < 8} {incr stage} {
    set buffer [odb::dbInst_create $block $weak bad_case_delay_$stage]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $source
    set source [odb::dbNet_create $block bad_case_net_$stage]
    [$buffer findITerm Y] connect $source
    foreach supply {VDD VSS} {
        set supply_net [$block findNet $supply]
        if {$supply_net ne "NULL" && [$buffer findITerm $supply] ne "NULL"} {
            [$buffer findITerm $supply] connect $supply_net
        }
    }
}
$clock_term connect $source
puts "case: $pin_name behind eight HB1xp67_ASAP7_75t_R"
