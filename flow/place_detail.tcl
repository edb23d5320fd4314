source flow/load.tcl
load_stage scan_stitch
set_routing_layers -signal $routing(signal_layers)
set block [ord::get_db_block]

# CHANNEL REGIONS
# The regions have placed each channel's logic in global placement. They are taken off now,
# because legalization keeps the cells of no region out of them, and would move every buffer
# that repair adds for a channel's cells across a macro.
foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
        $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL"} {
        odb::dbRegion_destroy $region
    }
}

# DESIGN REPAIR
# The scan enable is left free while repairing, so that it gets a buffer tree and its paths
# are timed. The functional mode's case analysis returns for the reports.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# TIMING REPAIR
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin)
detailed_placement
global_connect
check_placement

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set reports $build/place_detail
file mkdir $reports
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 3 > $reports/paths.txt
report_checks -path_delay max -group_path_count 200 -sort_by_slack -format end -digits 3 > $reports/endpoints.txt

# Worst path into each unit
set worst [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -sort_by_slack] {
    set endpoint [get_full_name [get_property $path endpoint]]
    regexp {^([^./]+)} $endpoint -> unit
    if {![dict exists $worst $unit]} {
        dict set worst $unit [list [get_property $path slack] [get_full_name [get_property $path startpoint]] $endpoint]
    }
}
set units [open $reports/worst_by_unit.txt w]
dict for {unit path} $worst {
    puts $units [format "%-14s %8.3f  %s -> %s" $unit {*}$path]
}
close $units
report_worst_slack -max -digits 3
report_tns -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout

# Cell counts by kind
set kinds [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$inst findITerm SCD] ne "NULL"} {
        set kind flop
    } else {
        set kind logic
        foreach {pattern label} {sg13g2_tie* tie sg13g2_buf_* buffer sg13g2_inv_* inverter
                sg13g2_dlygate* delay sg13g2_slgcp* clock_gate} {
            if {[string match $pattern $name]} {
                set kind $label
                break
            }
        }
    }
    dict incr kinds $kind
}
set counts [open $reports/cells.txt w]
dict for {kind count} $kinds {
    puts $counts "$kind $count"
    puts "Cells: $kind $count"
}
close $counts

save_stage place_detail
