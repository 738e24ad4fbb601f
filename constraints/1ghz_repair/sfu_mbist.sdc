# ============================================================================
# sfu_mbist.sdc : memory self-test run at 1.0 GHz, release 2.0.1
# ============================================================================
# The MBIST-active register is left free, so that the paths it starts into
# the tables and their clock gates are timed as it switches.
set sfu_clk_period 1000
set sfu_scan_en    0

source [file join [file dirname [info script]] .. sfu_common.sdc]
