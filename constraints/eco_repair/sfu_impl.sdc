# ============================================================================
# sfu_impl.sdc : every mode at once at 937.5 MHz, for the hand-off views of
#                release 2.0.1 on release 1.1's chip
# ============================================================================
# Release 2.0.1 is laid out under constraints/1ghz_repair/sfu_impl.sdc at
# 1.0 GHz. This file is read only by the hand-off's views step, which
# writes the netlist, abstract and parasitics of that layout, and it puts
# the mode files beside it for the hand-off's sdc and model steps.
set sfu_clk_period 1066.67

source [file join [file dirname [info script]] .. sfu_common.sdc]
