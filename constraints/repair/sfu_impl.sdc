# ============================================================================
# sfu_impl.sdc : every mode at once, release 3.1.1's synthesis and layout
# ============================================================================
# scan_en and the MBIST-active register stay free, as in release 3.1's
# layout, so that synthesis and repair see the functional, MBIST and shift
# paths together at the full clock rate.
set sfu_clk_period 1066.67

source [file join [file dirname [info script]] .. sfu_common.sdc]
