# ============================================================================
# sfu_shift.sdc : scan shift at 100 MHz, 1.0 GHz grade
# ============================================================================
set sfu_clk_period   10000
set sfu_scan_en      1
set sfu_mbist_active 0

source [file join [file dirname [info script]] .. sfu_common.sdc]
