set ::clock_tree_built 1
source flow/load.tcl
load_stage hold_repair
set block [ord::get_db_block]
set reports $build/final
file mkdir $reports

# FILL
# Plain fill cells only: the decap cells break the Metal1 spacing rule beside some cells.
# A partial blockage that the ECO window cut to a sliver keeps the sites under it empty, and two
# empty sites side by side leave an NWell notch under the kit's 0.62 um spacing. Blockages
# narrower than final(sliver_width) go before the fill.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMax] - [$box xMin] >= $final(sliver_width) * $dbu} continue
    puts [format "Fill: blockage of %.2f um at x = %.2f um dropped" \
        [expr {double([$box xMax] - [$box xMin]) / $dbu}] [expr {double([$box xMin]) / $dbu}]]
    odb::dbBlockage_destroy $blockage
}
filler_placement $final(fillers)
global_connect
check_placement

# VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
save_stage final
write_verilog -remove_cells $final(fillers) $reports/$design(top).v

# EXTRACTED TIMING
read_extracted $reports
foreach corner {slow fast} {
    report_checks -path_delay max -scene $corner -group_path_count 10 -sort_by_slack -digits 3 > $reports/setup_$corner.txt
    report_checks -path_delay min -scene $corner -group_path_count 10 -sort_by_slack -digits 3 > $reports/hold_$corner.txt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

set counts [dict create cells 0 fill 0 clock_tree 0 delay 0 diode 0]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_fill_* $master]} {
        dict incr counts fill
        continue
    }
    dict incr counts cells
    if {[regexp {^(ring_)?clk_} [$inst getName]]} { dict incr counts clock_tree }
    if {[string match sg13g2_dlygate* $master]} { dict incr counts delay }
    if {$master eq $routing(diode)} { dict incr counts diode }
}
puts "Cells: $counts"
