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
# Metal1 rails feed the rows, and upright TopMetal1 straps are the block's supply pins. The
# straps alternate between the nets every half pitch, and the pattern is laid from the west line
# of the ECO window, so that the easternmost strap stands just outside it and the next one would
# fall beyond the core.
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core_x [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set window_x [expr {double([[$block getDieArea] xMax]) / $dbu - $floorplan(eco_window_depth)}]
set last_strap [expr {$window_x - $pdn(strap_width) / 2 - $pdn(window_clearance)}]
set strap_offset [expr {fmod($last_strap - $core_x, $pdn(strap_pitch) / 2)}]
if {$strap_offset < $pdn(strap_width)} {
    set strap_offset [expr {$strap_offset + $pdn(strap_pitch) / 2}]
}
puts [format "Straps from %.2f um, the last at %.2f um, west of the ECO window at %.2f um" \
    [expr {$core_x + $strap_offset}] $last_strap $window_x]
define_pdn_grid -name core -voltage_domains CORE -pins $pdn(strap_layer)
add_pdn_stripe -grid core -layer Metal1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer $pdn(strap_layer) -width $pdn(strap_width) -pitch $pdn(strap_pitch) \
    -offset $strap_offset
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
