# ============================================================================
# config.tcl : settings of release 3.1 over the compact derivative's
# ============================================================================

source [file join flow compact config.tcl]

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
# Every register and clock gate lies within this distance of a group on its
# own clock and in its own region
set spare_reach      15.0
# Detailed placement and the lockups move the sinks by up to a micron or
# so, so groups are spread to a reach this much shorter
set spare_reach_margin 1.5

# A group of clk: two scan flops of the design's kind, then the logic gates,
# two rows high, with a tie-low cell that holds every data input. The flops
# are LVT everywhere. The gates take the region's threshold voltage, SLVT
# where a fix lands in a datapath cone and LVT in the west band.
set spare_rows_clk {
    {dff0 SDFHx1 L} {inv0 INVx1 V} {nand0 NAND2x1 V} {nor0 NOR2x1 V} {aoi0 AOI22x1 V} {xor0 XOR2x1 V}
    {dff1 SDFHx1 L} {inv1 INVx1 V} {nand1 NAND2x1 V} {nor1 NOR2x1 V} {oai0 OAI22x1 V} {buf0 BUFx4 V} {tielo TIELOx1 L}
}
# A group of tck beside the TAP: the TAP's own flop, whose set and reset a
# tie-high cell holds inactive. Its gates are LVT wherever it stands, since
# a fix there lands in the TAP's slow logic.
set spare_rows_tck {
    {dff0 DFFASRHQNx1 L} {inv0 INVx1 V} {nand0 NAND2x1 V} {nor0 NOR2x1 V} {aoi0 AOI22x1 V} {xor0 XOR2x1 V} {tiehi TIEHIx1 L}
    {dff1 DFFASRHQNx1 L} {inv1 INVx1 V} {nand1 NAND2x1 V} {nor1 NOR2x1 V} {oai0 OAI22x1 V} {buf0 BUFx4 V} {tielo TIELOx1 L}
}
# Cells of each group's lower line; the rest go on the line above
set spare_first_line {clk 6 tck 7}
set spare_vt        {west L lane SL}

# A group may move this far from its cell's centre to find a cooler
# place
set spare_slack      1.5

# Candidate centres are searched on this grid within each region, and a
# group keeps this much room from a region's edge
set spare_grid      1.08
set spare_margin    2.0

# Gcells that run 41's map read at 90% or more, channel 2 above all, are
# avoided: a candidate's score is charged for the cell area around it
set spare_crowd_radius 3.0

# ----------------------------------------------------------------------------
# Revision cells
# ----------------------------------------------------------------------------
# The four pairs stand in one row beside the TAP, each pair abutting
set revision_pattern {u_tap.u_revision.g_bit*}
