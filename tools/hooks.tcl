# HOLD REPAIR AFTER ROUTING
# Pads only the ends below the margin. Without -hold_missed_only the router also pads ends that
# already meet it, which took 320 buffers for one failing end on the run 6 layout.
proc repair_missed_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}

# DETAILED ROUTING
# A level with routing(antenna_bridges) set has the router cure antenna violations by metal
# bridges alone, so that no diode joins a clock net at its fanout limit.
proc route_in_detail {drc_report} {
    global routing
    set options {}
    if {$routing(antenna_bridges)} {
        lappend options -bridge_antennas
    }
    detailed_route -output_drc $drc_report -droute_end_iter $routing(iterations) -verbose 1 {*}$options
}
