set ::clock_tree_built 1
source flow/load.tcl
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}
set m1_build $::env(FLOW_M1_BUILD)
set plan $::env(FLOW_M1_PLAN)
set reports $m1_build/final
file mkdir $reports
source $plan/plan.tcl

# BASE DATABASE
# The routed base, fill and clock tree included, timed with the constraints of its own revision.
read_db $build/final/$design(top).odb
read_sdc $::env(FLOW_M1_SDC)
set_propagated_clock [all_clocks]
set_corner_rc
set_routing_layers -signal $routing(signal_layers) -clock $cts(tree_layers)
set block [ord::get_db_block]

# PLAN CHECK
foreach name [concat $m1_spares $m1_cells] {
    if {[$block findInst $name] eq "NULL"} {
        error "cell $name of the plan is not in the base database"
    }
}
foreach name $m1_nets {
    if {$name ni $m1_new_nets && [$block findNet $name] eq "NULL"} {
        error "net $name of the plan is not in the base database"
    }
    if {$name in $m1_new_nets && [$block findNet $name] ne "NULL"} {
        error "net $name, which the plan adds, is already in the base database"
    }
}
foreach name $m1_cells {
    if {[[$block findInst $name] isDoNotTouch]} {
        error "base cell $name is under dont_touch, and the plan would reconnect it"
    }
}

# Wires of every signal net before the edits, to count what the router changes
proc wire_marks {} {
    global block
    set marks [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set marks [$net getName] {}
        } else {
            set box [$wire getBBox]
            dict set marks [$net getName] [list [$wire length] [$wire count] [$wire getLength] \
                [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $marks
}
set before [wire_marks]
set clock_nets [lmap net [$block getNets] { if {[$net getSigType] ne "CLOCK"} continue; $net getName }]

# EDITS
# Global routing follows the edits. Spares and their tie nets are held by dont_touch, and so may
# be a kept net that the flow holds for this change: each is freed for its own edits and held
# again after them.
proc m1_create_net {name} {
    global block
    odb::dbNet_create $block $name
}

proc m1_connect {inst_name pin net_name} {
    global block
    set inst [$block findInst $inst_name]
    set net [$block findNet $net_name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || $net eq "NULL"} {
        error "the plan connects $inst_name/$pin to $net_name, and one of them is missing"
    }
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

global_route -start_incremental
set held {}
foreach inst [lmap name $m1_spares { $block findInst $name }] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
foreach name $m1_nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net isDoNotTouch]} {
        if {$name ni $m1_ties} {
            puts "Metal edits: kept net $name is under dont_touch, freed for its taps"
        }
        $net setDoNotTouch 0
        lappend held $net
    }
}
source $plan/edits.tcl
foreach object $held {
    $object setDoNotTouch 1
}

# ROUTING
# Wires of the planned nets are taken out, so that the router draws them afresh.
foreach name $m1_nets {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "Metal edits: [llength $m1_nets] nets to route again"
global_route -end_incremental

detailed_route -output_drc $reports/drc.rpt -droute_end_iter $routing(iterations) -verbose 1
set antenna_nets [check_antennas -report_file $reports/antennas.txt]
if {![file exists $reports/drc.rpt]} {
    error "the router wrote no DRC report"
}
set text [read [set channel [open $reports/drc.rpt]]]
close $channel
set drc [regexp -all -line {^\s*violation type:} $text]
if {$drc == 0 && [string trim $text] ne ""} {
    error "$reports/drc.rpt is not empty, and no violation in it could be read"
}
check_placement

# Nets that the router drew anew or changed, and clock nets among them
set after [wire_marks]
set changed {}
foreach name [dict keys $after] {
    if {![dict exists $before $name] || [dict get $before $name] ne [dict get $after $name]} {
        lappend changed $name
    }
}
set unrouted {}
foreach name $m1_nets {
    set net [$block findNet $name]
    if {[$net getWire] eq "NULL" && [llength [$net getITerms]] > 1} {
        lappend unrouted $name
    }
}
set clocks_changed [lmap name $changed { if {$name ni $clock_nets} continue; set name }]
set others [lmap name $changed { if {$name in $m1_nets} continue; set name }]
puts "Metal routing: [llength $changed] nets with new wires, [llength $others] of them outside the plan, [llength $clocks_changed] clock nets"
if {[llength $others]} {
    puts "Metal routing: the router also changed [lrange $others 0 19]"
}
if {[llength $unrouted]} {
    error "planned nets left without wires: $unrouted"
}

# VIEWS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $reports/$design(top).odb
write_def $reports/$design(top).def
write_verilog -remove_cells $final(fillers) $reports/$design(top).v

# EXTRACTED TIMING
read_extracted $reports
set endpoint_pins [get_pins [dict values $m1_endpoints]]
set reset_pins [get_pins [dict values $m1_resets]]
foreach corner {slow fast} {
    report_checks -path_delay max -scene $corner -group_path_count 10 -sort_by_slack -digits 3 > $reports/setup_$corner.txt
    report_checks -path_delay min -scene $corner -group_path_count 10 -sort_by_slack -digits 3 > $reports/hold_$corner.txt
    report_checks -path_delay max -scene $corner -to [concat $endpoint_pins $reset_pins] -group_path_count 9 \
        -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/new_setup_$corner.txt
    report_checks -path_delay min -scene $corner -to [concat $endpoint_pins $reset_pins] -group_path_count 9 \
        -endpoint_path_count 1 -fields {slew cap fanout} -digits 3 > $reports/new_hold_$corner.txt
}
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -max -digits 3
report_tns -min -digits 3
report_check_types -max_slew -max_capacitance -max_fanout
report_design_area

# NEW ENDPOINTS
# One line an endpoint, corner and check, which a second round of the plan reads.
set table [open $reports/new_paths.tsv w]
puts $table "endpoint\tpin\tcorner\tcheck\tslack_ns"
set worst [dict create]
foreach {role pin} [concat $m1_endpoints $m1_resets] {
    set kind [expr {[string match */RESET_B $pin] ? "reset" : "data"}]
    foreach corner {slow fast} {
        foreach {side check} {max setup min hold} {
            with_output_to_variable text {
                report_checks -path_delay $side -scene $corner -to [get_pins $pin] -format slack_only -digits 3
            }
            if {![regexp {(-?[0-9]+\.[0-9]+)} $text -> slack]} {
                error "no $check slack at $pin at the $corner corner"
            }
            puts $table "$role\t[get_full_name [get_pins $pin]]\t$corner\t$check\t$slack"
            set key "$kind $check $corner"
            if {![dict exists $worst $key] || $slack < [dict get $worst $key]} {
                dict set worst $key $slack
            }
        }
    }
}
close $table

# JUDGEMENT
with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
set limits [expr {[string trim $text] eq "" ? "none" : "broken"}]
puts [format "METAL ECO: spares used {%s}, %d nets touched, %d rerouted (%d outside the plan, %d clock nets), router DRC %d, antenna nets %s, limits %s, worst new-path setup %+.3f ns slow %+.3f ns fast, hold %+.3f ns slow %+.3f ns fast, resets recovery %+.3f ns removal %+.3f ns fast" \
    $m1_used [llength $m1_nets] [llength $changed] [llength $others] [llength $clocks_changed] $drc $antenna_nets $limits \
    [dict get $worst "data setup slow"] [dict get $worst "data setup fast"] \
    [dict get $worst "data hold slow"] [dict get $worst "data hold fast"] \
    [dict get $worst "reset setup slow"] [dict get $worst "reset hold fast"]]
if {$drc != 0} {
    error "the router left $drc DRC violations ($reports/drc.rpt)"
}
if {$limits ne "none"} {
    error "limits broken after the metal change:\n$text"
}
foreach key [dict keys $worst] {
    if {[string match "* setup *" $key] && [dict get $worst $key] < 0} {
        error "a new path misses setup: $key [dict get $worst $key] ns"
    }
}
