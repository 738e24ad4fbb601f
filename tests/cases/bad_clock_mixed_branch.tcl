# ============================================================================
# bad_clock_mixed_branch.tcl : an RVT tap cell at the head of lane 2
# ============================================================================
# expect: mixes

# Lane 2's tap cell becomes a BUFx2 of RVT, which mixes threshold voltages
# in the branch and delays it by about 19 ps at SS, enough to miss the
# plan's port-register target.
set tap [[ord::get_db_block] findInst clock_tap_lane2]
set weak [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
if {$tap eq "NULL" || $weak eq "NULL"} {
    error "no clock_tap_lane2 or no BUFx2_ASAP7_75t_R"
}
$tap swapMaster $weak
puts "case: clock_tap_lane2 is BUFx2_ASAP7_75t_R"
