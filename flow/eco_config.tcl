# ============================================================================
# eco_config.tcl : settings of the release 1.1 ECO, by stage
# ============================================================================

# ----------------------------------------------------------------------------
# Start
# ----------------------------------------------------------------------------
# Release 1.0's routed database, as its unchanged flow rebuilds it
set eco_start_db    [expr {[info exists ::env(FLOW_ECO_START)] ? $::env(FLOW_ECO_START) : "build/sfu/pnr/11_eco.odb"}]

# Where release 1.0's abstract has no metal, by layer, new wires stay out.
# Each free place is shrunk by 80 nm, so that the released wires along the
# obstruction's edge keep every spacing rule to it; with margins of 20 to
# 40 nm, 9,000 such faults made the router move released wires by the
# thousand. A new wire can still run in the margin, which the check of the
# abstract finds.
set eco_keepout_file    [expr {[info exists ::env(FLOW_ECO_KEEPOUT)] ? $::env(FLOW_ECO_KEEPOUT) : "build/sfu_eco/keepout.txt"}]
set eco_keepout_margins {M2:0.08 M3:0.08 M4:0.08 M5:0.08 M6:0.08 M7:0.08}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Cells by function; the threshold voltage is that of the filler the cell
# replaces, so that no row's implant changes shape
set eco_gate_cell   AND2x2
set eco_invert_cell INVx1
set eco_fill_cells  {FILLER FILLERxp5 DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10}
set eco_cell_suffix {L _ASAP7_75t_L SL _ASAP7_75t_SL R _ASAP7_75t_R}

# New cells stand near the cell they feed, and at least 2 um beyond a
# table's halo, where the released abstract is sparse
set eco_search_um   8.0
set eco_table_clear 2.0

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Only buffers may be added; a resized or moved cell stops the stage
set eco_hold_margin 0
