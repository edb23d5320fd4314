set ::clock_tree_built 1
source flow/load.tcl
load_stage clock_trim
set_routing_layers -signal $routing(signal_layers) -clock $cts(tree_layers)
set block [ord::get_db_block]
set reports $build/hold_repair
file mkdir $reports

# EXTRACTED TIMING
# The scan enable stays free, as in the earlier repairs, so that the shift paths are repaired too.
unset_case_analysis [get_ports scan_en]
read_extracted $reports
puts "Before repair:"
report_worst_slack -min -digits 3
foreach corner {slow fast} {
    report_checks -path_delay min -scene $corner -group_path_count 20 -sort_by_slack -digits 3 > $reports/hold_before_$corner.txt
}

# HOLD REPAIR
# The repair sees the routed parasitics as the sign-off extracts them, and its margin covers
# what the two extractions still disagree on. Only the ends below the margin are padded. Cells
# placed before are locked, so that legalization moves only the new cells.
set placed [dict create]
foreach inst [$block getInsts] {
    dict set placed $inst [$inst getPlacementStatus]
}
global_route -start_incremental
repair_missed_hold $repair(routed_hold_margin)

set added {}
foreach inst [$block getInsts] {
    if {![dict exists $placed $inst]} {
        lappend added $inst
    }
}
dict for {inst status} $placed {
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $placed {
    $inst setPlacementStatus $status
}
global_connect
check_placement

# ROUTING
# Nets that reach a new cell are drawn afresh, the rest keep their wires.
set touched {}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend touched $net
    }
}
set touched [lsort -unique $touched]
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -droute_end_iter $routing(iterations) -verbose 1
check_antennas -report_file $reports/antennas.txt
puts "After repair:"
report_worst_slack -min -digits 3
set masters [lsort [lmap inst $added {[$inst getMaster] getName}]]
puts "Hold repair: [llength $added] cells added ($masters), [llength $touched] nets routed again"

save_stage hold_repair
