# ============================================================================
# floorplan_uneven_chains.tcl : bad stitch, chain 3 cut short at its middle
# ============================================================================

set block [ord::get_db_block]
set chain [lindex [trace_scan_chains $block 16] 3 2]
set middle [lindex [lsearch -all -inline -index 1 $chain flop] 100 0]
set inst [$block findInst $middle]
set last [lindex [lsearch -all -inline -index 1 $chain lockup] end 0]
set latch [$block findInst $last]
[$latch findITerm D] disconnect
[$latch findITerm D] connect [[$inst findITerm QN] getNet]
