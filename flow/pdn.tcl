source flow/load.tcl
load_stage scan

# SUPPLY CONNECTIONS
# The SRAM array supply joins the core supply, as the block has one domain.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$} -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Metal1 rails feed the rows, and upright TopMetal1 straps are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(strap_layer)
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer $pdn(strap_layer) -width $pdn(strap_width) -pitch $pdn(strap_pitch) \
    -offset $pdn(strap_offset)
add_pdn_connect -grid core -layers [list Metal1 $pdn(strap_layer)]

# SRAM GRID
# The SRAMs' supply pins run upright on Metal4. Metal5 straps cross them and reach TopMetal1.
define_pdn_grid -name sram -macro -cells $design(sram_masters) -voltage_domains CORE
add_pdn_stripe -grid sram -layer Metal5 -width $pdn(macro_strap_width) -pitch $pdn(macro_strap_pitch) \
    -offset [expr {$pdn(macro_strap_pitch) / 4}]
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers [list Metal5 $pdn(strap_layer)]

pdngen

# Each supply forms one grid that reaches every macro; the cells are not placed yet.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

save_stage pdn
