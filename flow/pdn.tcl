# ==============================================================================
# pdn.tcl - power grid from M1 to M7
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Core grid
# ------------------------------------------------------------------------------

# The M7 straps are the block's supply pins. M8 and M9 belong to the top.
define_pdn_grid -name core -voltage_domains CORE -pins M7

# Rails along the rows
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps over cells and macros
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch $::env(PDN_M5_PITCH) -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16  -pitch 10.8 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default V6 arrays stand 34 nm apart where the rules want 45 nm.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# ------------------------------------------------------------------------------
# Macro grids
# ------------------------------------------------------------------------------

# The core's M5 straps cross the macros and take their M4 supply pins.
define_pdn_grid -name directory -voltage_domains CORE -macro -cells $::env(DIR_MACRO) -halo 1.0
add_pdn_connect -grid directory -layers {M4 M5}

define_pdn_grid -name buffer -voltage_domains CORE -macro -cells $::env(BUF_MACRO) -halo 1.0
add_pdn_connect -grid buffer -layers {M4 M5}

pdngen
