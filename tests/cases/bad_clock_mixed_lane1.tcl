# ============================================================================
# bad_clock_mixed_lane1.tcl : an RVT hold buffer at the head of lane 1
# ============================================================================
# expect: mixes
# Lane 1's tap cell becomes an HB4xp67 of RVT, which mixes threshold
# voltages in the branch and delays it by about 32 ps at FF, so that its
# port registers spread over the plan's target. The case is run at FF,
# where the tables' lead over their address registers is not limited, so
# that the later address registers of lanes 4 and 5 on this branch give no
# fault of their own.
set tap [[ord::get_db_block] findInst clock_tap_lane1]
set weak [[ord::get_db] findMaster HB4xp67_ASAP7_75t_R]
if {$tap eq "NULL" || $weak eq "NULL"} {
    error "no clock_tap_lane1 or no HB4xp67_ASAP7_75t_R"
}
$tap swapMaster $weak
puts "case: clock_tap_lane1 is HB4xp67_ASAP7_75t_R"
