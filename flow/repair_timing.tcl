set ::clock_tree_built 1
source flow/load.tcl
load_stage cts
set_routing_layers -signal $routing(signal_layers) -clock $cts(tree_layers)
source flow/trees.tcl

# SPARE FLOPS
# The tree has taken the spare flops' clock pins, so from here on repair leaves them alone too.
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set_dont_touch [get_cells [$inst getName]]
    }
}

# RESET TREE
# The synchronized core reset reaches every core register with a reset, across the whole die,
# and placement repair left it a long chain of buffers. Its buffers are taken out, and the reset
# is driven again from a strong buffer beside the synchronizer's bypass mux through a tree of
# equal depth, as the clock's leaves are.
# Placement repair may have put buffers or inverters between the synchronizer and the mux.
set reset_mux ""
foreach inst [$block getInsts] {
    if {![regexp {^u_core_reset\.stage_q\\?\[1\\?\]} [$inst getName]]} continue
    set nets [list [[$inst findITerm Q] getNet]]
    while {[llength $nets] && $reset_mux eq ""} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set master [[[$iterm getInst] getMaster] getName]
            if {[string match sg13g2_mux2_* $master]} {
                set reset_mux [$iterm getInst]
            } elseif {[string match sg13g2_buf_* $master]} {
                lappend nets [[[$iterm getInst] findITerm X] getNet]
            } elseif {[string match sg13g2_inv_* $master]} {
                lappend nets [[[$iterm getInst] findITerm Y] getNet]
            }
        }
    }
}
if {$reset_mux eq ""} {
    error "no bypass mux behind the core reset synchronizer"
}
set reset_net [[$reset_mux findITerm X] getNet]
set queue [list $reset_net]
set reset_sinks {}
set old_buffers {}
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend old_buffers $inst
            lappend queue [[$inst findITerm X] getNet]
        } else {
            lappend reset_sinks [list $iterm {*}[pin_centre $iterm]]
        }
    }
}
foreach inst $old_buffers {
    set output [[$inst findITerm X] getNet]
    foreach iterm [$inst getITerms] {
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    foreach iterm [$output getITerms] {
        $iterm disconnect
        $iterm connect $reset_net
    }
    odb::dbNet_destroy $output
}
drive $reset_net $reset_sinks $repair(reset_levels) core_reset_tree 0 0 $reset_mux
puts "Reset tree: [llength $old_buffers] buffers replaced by [llength $tree_cells] for [llength $reset_sinks] pins"
detailed_placement
global_connect

# DESIGN REPAIR
# The scan enable stays free through the repairs, as in placement, so that the shift paths from
# one scan flop to the next are timed and get their hold repaired.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
global_connect

# SETUP
estimate_parasitics -placement
repair_timing -setup -setup_margin $repair(setup_margin) -skip_last_gasp
detailed_placement
global_connect

# HOLD
# Hold is repaired at both corners at once. The margin covers the SRAM inputs, whose hold needs
# differ most between the Liberty corners and the extracted layout.
estimate_parasitics -placement
repair_timing -hold -hold_margin $repair(hold_margin) -skip_last_gasp
detailed_placement
global_connect
check_placement

# REPORTS
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
set reports $build/repair_timing
file mkdir $reports
foreach corner {slow fast} {
    report_checks -path_delay max -scene $corner -group_path_count 5 -sort_by_slack -digits 3 > $reports/setup_$corner.txt
    report_checks -path_delay min -scene $corner -group_path_count 5 -sort_by_slack -digits 3 > $reports/hold_$corner.txt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout

set counts [dict create cells 0 clock_tree 0 delay 0]
foreach inst [$block getInsts] {
    dict incr counts cells
    if {[regexp {^(ring_)?clk_} [$inst getName]]} { dict incr counts clock_tree }
    if {[string match sg13g2_dlygate* [[$inst getMaster] getName]]} { dict incr counts delay }
}
puts "Cells: $counts"

save_stage repair_timing
