set ::clock_tree_built 1
source flow/load.tcl
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}
set eco_build $::env(FLOW_ECO_BUILD)
set reports $eco_build/final
file mkdir $reports
source $eco_build/plan/plan.tcl

# BASE DATABASE
# The routed base revision, timed with the ECO revision's bus budgets.
read_db $build/final/$design(top).odb
read_sdc constraints/eco/func.sdc
set_propagated_clock [all_clocks]
set_corner_rc
set_routing_layers -signal $routing(signal_layers) -clock $cts(tree_layers)
set block [ord::get_db_block]

# TIMING AT THE SOUTH PINS
read_extracted $reports
report_checks -path_delay max -scene slow -to [get_ports $eco_ports] -format end -group_path_count 3 -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# EDITS
# Global routing follows the edits and routes again only the nets that they touch. The plan
# places every pin and port buffer where it must stand, so the placement is only checked.
global_route -start_incremental
remove_fillers
source $eco_build/plan/edits.tcl
check_placement -verbose

# ROUTING
# Wires of the planned nets are taken out, so that the router draws them afresh.
foreach name $eco_nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "net $name of the ECO plan is not in the base database"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [llength $eco_nets] nets to route again"
global_route -end_incremental

detailed_route -output_drc $reports/drc.rpt -droute_end_iter $routing(iterations) -verbose 1
check_antennas -report_file $reports/antennas.txt

# FILL
filler_placement $final(fillers)
global_connect
check_placement

# VIEWS
write_db $reports/$design(top).odb
write_def $reports/$design(top).def
write_verilog -remove_cells $final(fillers) $reports/$design(top).v

# EXTRACTED TIMING
read_extracted $reports
foreach corner {slow fast} {
    report_checks -path_delay max -scene $corner -group_path_count 10 -sort_by_slack -digits 3 > $reports/setup_$corner.txt
    report_checks -path_delay min -scene $corner -group_path_count 10 -sort_by_slack -digits 3 > $reports/hold_$corner.txt
    report_checks -path_delay max -scene $corner -to [get_ports $eco_ports] -format end -group_path_count 33 -digits 3 \
        > $reports/bus_setup_$corner.txt
    report_checks -path_delay min -scene $corner -to [get_ports $eco_ports] -format end -group_path_count 33 -digits 3 \
        > $reports/bus_hold_$corner.txt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

# JUDGEMENT
# The moved nets are left unbuffered as long as the bus meets its budgets at both corners on
# the extracted wires and no limit is broken, because a repeater would only add a cell.
foreach corner {slow fast} {
    foreach side {max min} {
        with_output_to_variable text {
            report_checks -path_delay $side -scene $corner -to [get_ports $eco_ports] -format slack_only -digits 3
        }
        if {![regexp {(-?[0-9]+\.[0-9]+)} $text -> worst]} {
            error "no $side slack on the DAC bus at the $corner corner"
        }
        puts "ECO bus slack: $side $corner $worst"
        if {$worst < 0} {
            error "the DAC bus misses its $side budget at the $corner corner by $worst ns"
        }
    }
}
with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
if {[string trim $text] ne ""} {
    error "limits broken after the ECO:\n$text"
}
