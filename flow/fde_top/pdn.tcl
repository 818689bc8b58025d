# fde_top power grid

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# TopMetal2 straps are the supply pins. No TopMetal2 line is wider than 5 um,
# so the wide-line spacing rule TM2.bR never applies.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 4.0 -pitch 50.16 -offset 12.54
add_pdn_stripe -grid core -layer TopMetal2 -width 4.0 -pitch 40.0 -offset 10.0 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# SRAM grid
# Metal5 straps cross the macros' upright Metal4 supply pins.
define_pdn_grid -macro -name sram -cells $::sram_masters -halo 2.0 -voltage_domains CORE -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 12.6 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# Bank grid
# The core grid's TopMetal2 straps cross each bank and drop onto its
# TopMetal1 supply pins.
define_pdn_grid -macro -name bank -cells fde_bank -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid bank -layers {TopMetal1 TopMetal2}

pdngen
