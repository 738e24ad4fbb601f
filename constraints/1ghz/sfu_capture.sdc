# ============================================================================
# sfu_capture.sdc : scan capture at 1.0 GHz
# ============================================================================
set sfu_clk_period   1000
set sfu_scan_en      0
set sfu_mbist_active 0

source [file join [file dirname [info script]] .. sfu_common.sdc]
