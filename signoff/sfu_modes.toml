# ============================================================================
# sfu_modes.toml : sign-off modes at 937.5 MHz, releases 1.0 and 1.1
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/sfu_func.sdc"]

[[mode]]
name    = "shift"
sdc     = ["constraints/sfu_shift.sdc"]
corners = ["SS", "FF"]

[[mode]]
name    = "capture"
sdc     = ["constraints/sfu_capture.sdc"]
corners = ["SS", "FF"]

[[mode]]
name    = "mbist"
sdc     = ["constraints/sfu_mbist.sdc"]
corners = ["SS", "FF"]
