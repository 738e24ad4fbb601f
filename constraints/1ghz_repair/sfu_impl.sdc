# ============================================================================
# sfu_impl.sdc : every mode at once at 1.0 GHz, release 2.0.1's synthesis
#                and layout
# ============================================================================
# scan_en and the MBIST-active register stay free, as in release 2.0's
# layout, so that the functional, MBIST and shift paths are built and
# repaired together at the full clock rate.
set sfu_clk_period 1000

source [file join [file dirname [info script]] .. sfu_common.sdc]
