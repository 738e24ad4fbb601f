# ============================================================================
# sfu_func.sdc : functional mode at 937.5 MHz, release 2.0.1 on release 1.1's chip
# ============================================================================
# The MBIST-active register is left free, so that the paths it starts into
# the tables and their clock gates are timed as it switches.
set sfu_clk_period 1066.67
set sfu_scan_en    0

source [file join [file dirname [info script]] .. sfu_common.sdc]
