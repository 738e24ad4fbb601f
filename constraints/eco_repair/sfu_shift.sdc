# ============================================================================
# sfu_shift.sdc : scan shift at 100 MHz, release 2.0.1 on release 1.1's chip
# ============================================================================
# The MBIST-active register lies on a chain and shifts with it, so it is
# left free.
set sfu_clk_period 10000
set sfu_scan_en    1

source [file join [file dirname [info script]] .. sfu_common.sdc]
