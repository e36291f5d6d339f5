# ============================================================================
# pdn.tcl : M1 to M7 power grid with SRAM macro grids
# ============================================================================

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDPE$}
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDCE$}
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSSE$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M5 straps stay narrow here so that the south bus keeps its M5 tracks. M6 and
# M7 carry the current from the bumps, and the block's pins are on M7. The
# pitch is 5.376 um, the nearest to 5.4 um that stays on the M5, M6 and M7
# track grids (112 and 84 tracks), as RIGHTWAYONGRIDONLY asks on M6 and M7.
define_pdn_grid -name core -voltage_domains CORE -pins M7

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.376 -offset 0.3  -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width 0.544 -spacing 2.144 -pitch 5.376 -offset 0.6  -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.144 -pitch 5.376 -offset 1.35 -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default V6 arrays stand 34 nm apart where the deck asks for 45.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# The macros block M1 to M4 only, so wide M5 straps over them take their M4
# rails up to the core grid's M6.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram_256x128} -halo {1.0 1.0 1.0 1.0}

add_pdn_stripe -grid sram -layer M5 -width 0.504 -spacing 2.184 -pitch 5.376 -offset 1.0 -snap_to_grid

add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
