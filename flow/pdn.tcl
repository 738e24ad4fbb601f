# ============================================================================
# pdn.tcl : power grid from the rails to the bump straps
# ============================================================================

source [file join [file dirname [info script]] session.tcl]
source scripts/design_query.tcl

load_stage 1_floorplan
stage_hook pdn

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Bump straps
# ----------------------------------------------------------------------------
# M8 (horizontal) and M9 (vertical) straps come in VDD and VSS pairs. One
# pair straddles each bump centre, so each bump feeds the strap of its own
# net within its pad, and the pairs between them spread the current.
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
lassign [bump_array $block $bump_pitch] bump_xs bump_ys
set m9_offset [expr {fmod([lindex $bump_xs 0] - $core_x - $m9_width - $m9_spacing / 2.0, $upper_pitch)}]
set m8_offset [expr {fmod([lindex $bump_ys 0] - $core_y - $m8_width - $m8_spacing / 2.0, $upper_pitch)}]

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
define_pdn_grid -name core -voltage_domains CORE -pins {M9} -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $upper_pitch -offset $m8_offset -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $upper_pitch -offset $m9_offset -starts_with POWER

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Default V6 cuts stand 34 nm apart, under the 45 nm that the deck asks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
# Default V8 arrays break the GDS rules on the wide straps
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Tables: the M5 straps cross each macro and drop onto its M4 rails
# ----------------------------------------------------------------------------
define_pdn_grid -name tables -macro -cells $macro_master -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid tables -layers {M4 M5}

pdngen
global_connect

# ----------------------------------------------------------------------------
# Feed points for drop analysis and sign-off
# ----------------------------------------------------------------------------
write_bump_sources $block $bump_xs $bump_ys $bump_pad $m9_width $m9_spacing \
    $supply_volts $reports_dir

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
