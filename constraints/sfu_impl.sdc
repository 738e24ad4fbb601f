# ============================================================================
# sfu_impl.sdc : every mode at once, for synthesis and layout
# ============================================================================
# scan_en and the MBIST-active register stay free, so that synthesis and
# repair see the functional, MBIST and shift paths together at the full
# clock rate. Sign-off times each mode apart with its own file.
set sfu_clk_period 1066.67

source [file join [file dirname [info script]] sfu_common.sdc]
