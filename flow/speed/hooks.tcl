# ============================================================================
# hooks.tcl : speed grade's settings at each stage
# ============================================================================

# The layout tool's own settings, then the speed grade's over release 1.0's
source tools/pnr_hooks.tcl
source [file join flow speed config.tcl]
