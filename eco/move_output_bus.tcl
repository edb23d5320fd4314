set ::clock_tree_built 1
source flow/load.tcl
if {[info exists ::env(FLOW_THREADS)]} {
    set_thread_count $::env(FLOW_THREADS)
}
set eco_build $::env(FLOW_ECO_BUILD)
set reports $eco_build/final
file mkdir $reports

# BASE DATABASE
# The routed base revision, timed with the ECO revision's bus budgets.
read_db $build/final/$design(top).odb
read_sdc constraints/eco/func.sdc
set_propagated_clock [all_clocks]
set_corner_rc
set_routing_layers -signal $routing(signal_layers) -clock $cts(tree_layers)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set die_height [expr {[[$block getDieArea] yMax] / double($dbu)}]

set start_cells [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $final(fillers)} continue
    dict set start_cells [$inst getName] [list $master {*}[$inst getLocation]]
}

# DAC BUS
# The ECO revision's pin order gives the bus on the east edge from the south, in the base bit
# order, so that its bits still rise along the die's outline.
set bus_ports {}
set order [open eco/pin_order.txt]
while {[gets $order line] >= 0} {
    if {[lindex $line 0] ne "east"} continue
    lassign $line edge east_start east_pitch
    foreach port [lrange $line 3 end] {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
            for {set bit $first} {$bit <= $last} {incr bit} {
                lappend bus_ports "$bus\[$bit\]"
            }
        } else {
            lappend bus_ports $port
        }
    }
}
close $order
if {[llength $bus_ports] != 33} {
    error "the pin order gives [llength $bus_ports] ports for the DAC bus, not 33"
}

set port_buffers [dict create]
foreach name $bus_ports {
    set net [[$block findBTerm $name] getNet]
    set drivers [lmap iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        $iterm getInst
    }]
    if {[llength $drivers] != 1 || ![string match sg13g2_buf_* [[[lindex $drivers 0] getMaster] getName]]} {
        error "port $name is not driven by one port buffer"
    }
    dict set port_buffers $name [lindex $drivers 0]
}

# TIMING AT THE SOUTH PINS
read_extracted $reports
report_checks -path_delay max -scene slow -to [get_ports $bus_ports] -format end -group_path_count 3 -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# EDITS
# Global routing follows the edits and routes again only the nets that they touch.
global_route -start_incremental
remove_fillers

# PINS
# Metal3 runs horizontally, so the router reaches the new pins from the east on its own tracks.
foreach name $bus_ports {
    set y [expr {round($east_start * $die_height / $tracks(y_pitch)) * $tracks(y_pitch)}]
    place_pin -pin_name $name -layer $pins(horizontal_layer) -location [list $die_width $y] -force_to_die_boundary
    set east_start [expr {$east_start + $east_pitch / $die_height}]
}

# PORT BUFFERS
# Each buffer goes to the row of its pin at the core's east edge. The other cells are locked
# while the moved ones are legalized, so that nothing else moves.
set core [$block getCoreArea]
set rows {}
foreach row [$block getRows] {
    if {[[$row getBBox] xMax] == [$core xMax]} {
        lappend rows [list [[$row getBBox] yMin] [[$row getBBox] yMax]]
    }
}
set rows [lsort -integer -index 0 $rows]
foreach name $bus_ports {
    set buffer [dict get $port_buffers $name]
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach row $rows {
        if {[lindex $row 1] > $pin_y} break
    }
    $buffer setLocation [expr {[$core xMax] - [[$buffer getMaster] getWidth]}] [lindex $row 0]
    $buffer setPlacementStatus PLACED
}

set held [dict create]
set moving [dict values $port_buffers]
foreach inst [$block getInsts] {
    if {$inst in $moving} continue
    dict set held $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $held {
    $inst setPlacementStatus $status
}

# ROUTING
# Wires of the nets whose pins moved are taken out, so that the router draws them afresh.
set touched {}
foreach name $bus_ports {
    set buffer [dict get $port_buffers $name]
    foreach iterm [$buffer getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        lappend touched $net
    }
}
foreach net [lsort -unique $touched] {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "ECO: [llength [lsort -unique $touched]] nets to route again"
global_route -end_incremental

detailed_route -output_drc $reports/drc.rpt -droute_end_iter $routing(iterations) -verbose 1
check_antennas -report_file $reports/antennas.txt

# FILL
filler_placement $final(fillers)
global_connect
check_placement

# VIEWS
file mkdir $reports
write_db $reports/$design(top).odb
write_def $reports/$design(top).def
write_verilog -remove_cells $final(fillers) $reports/$design(top).v

# EXTRACTED TIMING
read_extracted $reports
foreach corner {slow fast} {
    report_checks -path_delay max -scene $corner -group_path_count 10 -sort_by_slack -digits 3 > $reports/setup_$corner.txt
    report_checks -path_delay min -scene $corner -group_path_count 10 -sort_by_slack -digits 3 > $reports/hold_$corner.txt
    report_checks -path_delay max -scene $corner -to [get_ports $bus_ports] -format end -group_path_count 33 -digits 3 \
        > $reports/bus_setup_$corner.txt
    report_checks -path_delay min -scene $corner -to [get_ports $bus_ports] -format end -group_path_count 33 -digits 3 \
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
            report_checks -path_delay $side -scene $corner -to [get_ports $bus_ports] -format slack_only -digits 3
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

# CHANGES
# Cells added, removed, resized or moved against the base, fill aside.
set changes [dict create added 0 removed 0 resized 0 moved 0]
set final_cells [dict create]
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $final(fillers)} continue
    dict set final_cells [$inst getName] 1
    if {![dict exists $start_cells [$inst getName]]} {
        dict incr changes added
        continue
    }
    lassign [dict get $start_cells [$inst getName]] start_master x y
    if {$master ne $start_master} {
        dict incr changes resized
    } elseif {[list $x $y] ne [$inst getLocation]} {
        dict incr changes moved
    }
}
foreach name [dict keys $start_cells] {
    if {![dict exists $final_cells $name]} { dict incr changes removed }
}
puts "ECO cells: $changes"
