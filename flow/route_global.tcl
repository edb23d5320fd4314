set ::clock_tree_built 1
source flow/load.tcl
load_stage repair_timing
set_routing_layers -signal $routing(signal_layers) -clock $cts(tree_layers)
set block [ord::get_db_block]

# CAPACITY
# Metal2 carries most pin access and the macro pins, so global routing leaves it the most room.
foreach {layer adjustment} $routing(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}

# CLOCK TRUNK
# The trunk and H-tree nets are long and few, and get double width and spacing.
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets 0
foreach net [$block getNets] {
    if {[regexp {^clk_(trunk|h)[0-9_]+(_[ab]_[0-9]+)?_net$} [$net getName]]} {
        assign_ndr -ndr clock_trunk -net [$net getName]
        incr trunk_nets
    }
}
puts "Clock trunk: $trunk_nets nets on double width and spacing"

# GLOBAL ROUTE
# A route that ends with overflow stops the stage, so detailed routing never starts on it.
set reports $build/route_global
file mkdir $reports
global_route -congestion_report_file $reports/congestion.rpt -verbose

# REPAIR ON GLOBAL ROUTES
# The routes now set the wire loads. Cells that the repairs move or add are routed again
# incrementally. The scan enable stays free, as in the earlier repairs, but for the setup repair
# of a level that holds it low there.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
if {$repair(route_setup_func)} {
    set_case_analysis 0 [get_ports scan_en]
}
repair_timing -setup -setup_margin $repair(setup_margin)
unset_case_analysis [get_ports scan_en]
repair_timing -hold -hold_margin $repair(hold_margin)
detailed_placement
global_connect
global_route -end_incremental
set_case_analysis 0 [get_ports scan_en]

# ANTENNAS
repair_antennas $routing(diode) -ratio_margin $routing(antenna_margin)
detailed_placement
global_connect
check_placement
check_antennas

# REPORTS
estimate_parasitics -global_routing
foreach corner {slow fast} {
    report_checks -path_delay max -scene $corner -group_path_count 5 -sort_by_slack -digits 3 > $reports/setup_$corner.txt
    report_checks -path_delay min -scene $corner -group_path_count 5 -sort_by_slack -digits 3 > $reports/hold_$corner.txt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

# JUDGEMENT
# Detailed routing is most of the run time, so it starts only on timing within reach. A route
# that overflowed has already stopped the stage.
foreach {side limit} [list max $routing(setup_reach) min $routing(hold_reach)] {
    with_output_to_variable text { report_worst_slack -$side -digits 3 }
    regexp {worst slack \S+ (\S+)} $text -> worst
    if {$worst < -$limit} {
        error "worst $side slack $worst ns on the global routes, beyond the $limit ns that detailed routing may start on"
    }
}

save_stage route_global
