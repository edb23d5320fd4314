set ::clock_tree_built 1
source flow/load.tcl
set_thread_count 4
load_stage [expr {[info exists ::env(FLOW_CONGESTION_STAGE)] ? $::env(FLOW_CONGESTION_STAGE) : "final"}]
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# GLOBAL ROUTE AGAIN
# The routed database holds the detailed wires but no longer the global router's grid, and the
# global routing stage's congestion report lists only the gcells over capacity. So the final
# placement is routed again here with that stage's layers and adjustments. The wires are taken
# off in memory only, and nothing is saved.
set_routing_layers -signal $routing(signal_layers) -clock $cts(tree_layers)
foreach {layer adjustment} $routing(adjustments) {
    set_global_routing_layer_adjustment $layer $adjustment
}
set nets {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend nets $net
}

# The grid counts blocked and adjusted tracks as used. A first route with every signal net
# marked special routes nothing and gives that share of each gcell, so that the second route's
# own demand can be told from it. SRAM pins on nets that are not routed count as blocked, so along
# the SRAM pin edges the first route blocks more Metal2 than the second, and the demand there
# reads low. It is taken as zero where the second route used fewer tracks.
proc grid_usage {} {
    global block tech routing
    set grid [$block getGCellGrid]
    set usage [dict create]
    foreach name [dict keys $routing(adjustments)] {
        set layer [$tech findLayer $name]
        for {set column 0} {$column < [llength [$grid getGridX]]} {incr column} {
            for {set row 0} {$row < [llength [$grid getGridY]]} {incr row} {
                dict set usage $name $column $row [list [$grid getCapacity $layer $column $row] \
                    [$grid getUsage $layer $column $row]]
            }
        }
    }
    return $usage
}

# An overflowing route still gives its picture.
foreach net $nets { $net setSpecial }
global_route -allow_congestion
set blocked [grid_usage]
foreach net $nets { $net clearSpecial }
global_route -allow_congestion
set routed [grid_usage]

# TABLE
# One line for each gcell and layer, in um and tracks
set grid [$block getGCellGrid]
set dbu [$tech getDbUnitsPerMicron]
set die [$block getDieArea]
set xs [concat [$grid getGridX] [$die xMax]]
set ys [concat [$grid getGridY] [$die yMax]]
set table [open $::env(FLOW_CONGESTION) w]
puts $table [join {layer direction x0 y0 x1 y1 capacity blocked used} \t]
foreach name [dict keys $routing(adjustments)] {
    set direction [string tolower [[$tech findLayer $name] getDirection]]
    set free 0
    set demand 0
    for {set column 0} {$column < [llength $xs] - 1} {incr column} {
        for {set row 0} {$row < [llength $ys] - 1} {incr row} {
            lassign [dict get $blocked $name $column $row] capacity empty
            set used [lindex [dict get $routed $name $column $row] 1]
            puts $table [join [list $name $direction \
                [expr {[lindex $xs $column] / double($dbu)}] [expr {[lindex $ys $row] / double($dbu)}] \
                [expr {[lindex $xs $column+1] / double($dbu)}] [expr {[lindex $ys $row+1] / double($dbu)}] \
                [expr {int($capacity)}] [expr {int($empty)}] [expr {int($used)}]] \t]
            set free [expr {$free + $capacity - $empty}]
            set demand [expr {$demand + max($used - $empty, 0)}]
        }
    }
    puts [format "CONGESTION %-6s %-10s free %8d tracks, demand %8d tracks, %5.1f%%" $name $direction \
        [expr {int($free)}] [expr {int($demand)}] [expr {100.0 * $demand / max($free, 1)}]]
}
close $table
