# ============================================================================
# compact_over_utilization.tcl : bad repair, cells past the utilization limit
# ============================================================================
# expect: placed_utilization

# Buffers are added until cells and tables take one percent of the core
# more than the limit. They are left unplaced, since the utilization counts
# every cell.
set block [ord::get_db_block]
set buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_R]
set dbu [$block getDbUnitsPerMicron]
set taken 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isFiller] && ![string match TAPCELL* [$master getName]]} {
        incr taken [expr {[$master getWidth] * [$master getHeight]}]
    }
}
set core [$block getCoreArea]
set wanted [expr {($max_util_pct + 1) / 100.0 * [$core dx] * [$core dy]}]
set added 0
while {$taken < $wanted} {
    odb::dbInst_create $block $buffer repair_case_buffer_$added
    incr taken [expr {[$buffer getWidth] * [$buffer getHeight]}]
    incr added
}
