# ============================================================================
# sfu_repair_modes.toml : sign-off modes of release 3.1.1
# ============================================================================

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Release 1.0's modes, with the MBIST-active register free in each
[[mode]]
name = "func"
sdc  = ["constraints/repair/sfu_func.sdc"]

[[mode]]
name    = "shift"
sdc     = ["constraints/repair/sfu_shift.sdc"]
corners = ["SS", "FF"]

[[mode]]
name    = "capture"
sdc     = ["constraints/repair/sfu_capture.sdc"]
corners = ["SS", "FF"]

[[mode]]
name    = "mbist"
sdc     = ["constraints/repair/sfu_mbist.sdc"]
corners = ["SS", "FF"]
