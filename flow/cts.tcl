source flow/load.tcl
load_stage place_detail
set_routing_layers -signal $routing(signal_layers) -clock $cts(tree_layers)

source flow/trees.tcl

# CORE AND MACROS
# Tree buffers that would fall on a macro or its halo move to the nearer of its two long edges.
set core [$block getCoreArea]
set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set keep_out [expr {$floorplan(halo) + $cts(macro_clearance)}]
proc clear_of_macros {x y} {
    global macros keep_out
    foreach inst $macros {
        set box [$inst getBBox]
        set y1 [expr {[microns [$box yMin]] - $keep_out}]
        set y2 [expr {[microns [$box yMax]] + $keep_out}]
        if {$x > [microns [$box xMin]] - $keep_out && $x < [microns [$box xMax]] + $keep_out && $y > $y1 && $y < $y2} {
            set y [expr {$y - $y1 < $y2 - $y ? $y1 : $y2}]
        }
    }
    list $x $y
}

set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
$clock_net setSigType CLOCK
[[$block findBTerm ring_clk] getNet] setSigType CLOCK
set sinks [$clock_net getITerms]

# TRUNK
# clk enters at the middle of the south edge. The trunk runs north to the core's centre with a
# buffer at its entry and repeaters no further apart than the buffer distance.
set pin_box [lindex [$clock_port getBPins] 0]
set pin_x [microns [[lindex [$pin_box getBoxes] 0] xCenter]]
set centre_x [expr {($core_x1 + $core_x2) / 2}]
set centre_y [expr {($core_y1 + $core_y2) / 2}]
set trunk_length [expr {$centre_y - $core_y1}]
set trunk_steps [expr {int(ceil($trunk_length / $cts(buffer_distance)))}]
set net $clock_net
for {set step 0} {$step < $trunk_steps} {incr step} {
    set y [expr {$core_y1 + $cts(entry_depth) + $step * ($trunk_length - $cts(entry_depth)) / $trunk_steps}]
    set net [tree_buffer "clk_trunk_$step" $cts(tree_buffer) {*}[clear_of_macros $pin_x $y] $net]
}

# H-TREE
# Each level halves the regions, across the width first. A branch longer than the buffer
# distance gets repeaters at equal steps. The last level's buffers are the leaf taps.
set nodes [list [list $centre_x $centre_y [expr {$core_x2 - $core_x1}] [expr {$core_y2 - $core_y1}] $net]]
for {set level 0} {$level <= $cts(levels)} {incr level} {
    set next {}
    foreach node $nodes {
        lassign $node x y width height input
        set name "clk_h${level}_[llength $next]"
        set output [tree_buffer $name $cts(tree_buffer) {*}[clear_of_macros $x $y] $input]
        if {$level == $cts(levels)} {
            lappend next [list $x $y $width $height $output]
            continue
        }
        if {$level % 2 == 0} {
            set offsets [list [list [expr {-$width / 4}] 0] [list [expr {$width / 4}] 0]]
            set width [expr {$width / 2}]
        } else {
            set offsets [list [list 0 [expr {-$height / 4}]] [list 0 [expr {$height / 4}]]]
            set height [expr {$height / 2}]
        }
        foreach offset $offsets side {a b} {
            lassign $offset dx dy
            set length [expr {abs($dx) + abs($dy)}]
            set steps [expr {int(ceil($length / $cts(buffer_distance)))}]
            set branch $output
            for {set step 1} {$step < $steps} {incr step} {
                set share [expr {double($step) / $steps}]
                set branch [tree_buffer "${name}_${side}_$step" $cts(tree_buffer) \
                    {*}[clear_of_macros [expr {$x + $share * $dx}] [expr {$y + $share * $dy}]] $branch]
            }
            lappend next [list [expr {$x + $dx}] [expr {$y + $dy}] $width $height $branch]
        }
    }
    set nodes $next
}

# LEAVES
# The region's last H-tree buffer is the tap for its free registers, with a tree of equal depth
# below it. The region's clock gates hang on a gate tap amid them, and each gate drives one
# buffer beside itself and a shallower tree, as the gate is slower than a buffer. An SRAM's two
# clock pins are fed from the tap through a buffer in front of the pins, which clocks the SRAM
# ahead of the registers around it. The passes below even out what equal depth leaves.
set columns [expr {1 << (($cts(levels) + 1) / 2)}]
set rows [expr {1 << ($cts(levels) / 2)}]
proc leaf_of {x y} {
    global core_x1 core_y1 core_x2 core_y2 columns rows
    set column [expr {min($columns - 1, max(0, int(($x - $core_x1) * $columns / ($core_x2 - $core_x1))))}]
    set row [expr {min($rows - 1, max(0, int(($y - $core_y1) * $rows / ($core_y2 - $core_y1))))}]
    return [list $column $row]
}

set regions [dict create]
foreach node $nodes {
    lassign $node x y width height net
    set tap [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }] 0]
    dict set regions [leaf_of $x $y] [dict create tap $tap registers {} gates {} srams {}]
}
foreach iterm $sinks {
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
        set kind srams
    } elseif {[[$inst getMaster] getName] eq $cts(clock_gate)} {
        set kind gates
    } else {
        set kind registers
    }
    lassign [pin_centre $iterm] x y
    dict with regions [leaf_of $x $y] {
        lappend $kind [list $iterm $x $y]
    }
}

set sram_count 0
set sram_feeds [dict create]
dict for {region sinks_of} $regions {
    dict with sinks_of {
        set tap_output [[$tap findITerm X] getNet]
        set feed [[$tap findITerm A] getNet]
        lassign [$tap getLocation] tap_x tap_y
        set macros_here [lsort -unique [lmap point $srams { [lindex $point 0] getInst }]]
        foreach inst $macros_here {
            set pins_of [lmap point $srams { if {[[lindex $point 0] getInst] ne $inst} continue; set point }]
            lassign [centroid $pins_of] x y
            set box [$inst getBBox]
            set y [expr {$y < [microns [expr {([$box yMin] + [$box yMax]) / 2}]] ? $y - $keep_out : $y + $keep_out}]
            set name "clk_sram_[string map {. _ \\ {} [ {} ] {}} [$inst getName]]"
            drive [tree_buffer $name $cts(sram_buffer) $x $y $tap_output] $pins_of 0 $name
            dict set sram_feeds [lindex $tree_cells end] [list $inst $tap_x $tap_y]
            incr sram_count
        }
        drive $tap_output $registers $cts(leaf_levels) "[$tap getName]_leaf" 0 [llength $macros_here]
        for {set first 0} {$first < [llength $gates]} {incr first $cts(fanout)} {
            set served [lrange $gates $first [expr {$first + $cts(fanout) - 1}]]
            set gate_tap [tree_buffer "[$tap getName]_gates_$first" $cts(tree_buffer) {*}[centroid $served] $feed]
            foreach point $served {
                set gate [[lindex $point 0] getInst]
                [lindex $point 0] disconnect
                [lindex $point 0] connect $gate_tap
                set gated [[$gate findITerm GCLK] getNet]
                set gated_points [lmap iterm [$gated getITerms] {
                    if {[$iterm isOutputSignal]} continue
                    list $iterm {*}[pin_centre $iterm]
                }]
                drive $gated $gated_points $cts(gated_levels) "clk_gate_[llength $tree_cells]" 0 0 $gate
            }
        }
        if {[llength $registers] == 0 && [llength $macros_here] == 0} {
            [$tap findITerm A] disconnect
            [$tap findITerm X] disconnect
            odb::dbNet_destroy $tap_output
            odb::dbInst_destroy $tap
            set tree_cells [lsearch -all -inline -not -exact $tree_cells $tap]
        }
    }
}

# RING CLOCK
# ring_clk serves the ring's corner by the west edge: one tap at the centre of its registers and
# the ring's gates straight on the port, each with the same depth below.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_registers {}
foreach iterm [$ring_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $cts(clock_gate)} {
        set gated [[$inst findITerm GCLK] getNet]
        set gated_points [lmap sink [$gated getITerms] {
            if {[$sink isOutputSignal]} continue
            list $sink {*}[pin_centre $sink]
        }]
        drive $gated $gated_points $cts(ring_gated_levels) "ring_clk_gate_[llength $tree_cells]" 0 0 $inst
    } else {
        lappend ring_registers [list $iterm {*}[pin_centre $iterm]]
    }
}
set ring_tap [tree_buffer ring_clk_tap $cts(tree_buffer) {*}[lrange [medoid $ring_registers] 1 2] $ring_net]
drive $ring_tap $ring_registers $cts(ring_levels) ring_clk_leaf
puts [format "Clock tree: %d buffers, %d SRAMs on their own buffers" [llength $tree_cells] $sram_count]

# PLACEMENT
# The tree buffers are legalized and then held, so that later steps keep the tree's balance.
detailed_placement
foreach inst $tree_cells {
    $inst setPlacementStatus FIRM
}
global_connect
check_placement

# TREE TIMING
# Port budgets follow the built tree from here on, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late
    expr {($early + $late) / 2}
}

# BALANCE
# The trees below the taps and the gates have equal depth but not equal delay, since their
# spread and load differ. A tree whose registers arrive on average earlier than the latest
# tree's by more than the tolerance gets one more buffer in front of it, in a few rounds.
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[$inst findITerm X] ne "NULL" && [regexp {^(ring_)?clk_} [$inst getName]]} {
            lappend found {*}[registers_below [[$inst findITerm X] getNet]]
        } elseif {[[$inst getMaster] getName] ne $::cts(clock_gate) && ![[$inst getMaster] isBlock]} {
            lappend found [get_pins "[get_full_name [get_cells [$inst getName]]]/CLK"]
        }
    }
    return $found
}

set roots {}
foreach inst $tree_cells {
    if {[regexp "^clk_h$cts(levels)_\[0-9\]+\$|^clk_gate_\[0-9\]+_0\$" [$inst getName]] && \
            [llength [registers_below [[$inst findITerm X] getNet]]]} {
        lappend roots $inst
    }
}
for {set round 0} {$round < $cts(balance_rounds)} {incr round} {
    set means [dict create]
    foreach root $roots {
        set below [registers_below [[$root findITerm X] getNet]]
        dict set means $root [expr {[tcl::mathop::+ {*}[lmap pin $below { arrival $pin }]] / [llength $below]}]
    }
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set delayed 0
    dict for {root mean} $means {
        if {$latest - $mean > $cts(balance_tolerance)} {
            lassign [$root getLocation] x y
            insert_buffer -buffer_cell $cts(tree_buffer) -load_pins [get_pins "[$root getName]/A"] \
                -location [list [microns $x] [microns $y]] -buffer_name "[$root getName]_balance$round" \
                -net_name "[$root getName]_balance$round"
            incr delayed
        }
    }
    puts [format "Balance round %d: trees from %.3f to %.3f ns, %d delayed" $round \
        [tcl::mathfunc::min {*}[dict values $means]] $latest $delayed]
    if {$delayed == 0} break
    detailed_placement
    foreach inst [$block getInsts] {
        if {[string match *_balance* [$inst getName]]} { $inst setPlacementStatus FIRM }
    }
    estimate_parasitics -placement
}

# SRAM OFFSET
# An SRAM that leads the registers of its wrapper by more than the offset and its tolerance at
# the slow corner gets one more buffer at the tap, in a few rounds.
for {set round 0} {$round < $cts(sram_rounds)} {incr round} {
    set delayed 0
    dict for {buffer feed} $sram_feeds {
        lassign $feed inst tap_x tap_y
        set wrapper [regsub {\.g_(256|512)\.u_macro$} [$inst getName] {}]
        set registers [get_pins -quiet "$wrapper.*/CLK"]
        set sram_pin [get_pins "[get_full_name [get_cells [$inst getName]]]/A_CLK"]
        set lead [expr {[tcl::mathop::+ {*}[lmap pin $registers { arrival $pin }]] / [llength $registers] - [arrival $sram_pin]}]
        puts [format "SRAM %-45s leads its registers by %.3f ns" $wrapper $lead]
        if {$lead > $cts(sram_offset) + $cts(sram_tolerance)} {
            insert_buffer -buffer_cell $cts(sram_buffer) -load_pins [get_pins "[$buffer getName]/A"] \
                -location [list [microns $tap_x] [microns $tap_y]] -buffer_name "[$buffer getName]_delay$round" \
                -net_name "[$buffer getName]_delay$round"
            incr delayed
        }
    }
    if {$delayed == 0} break
    detailed_placement
    foreach inst [$block getInsts] {
        if {[string match clk_sram_*_delay* [$inst getName]]} { $inst setPlacementStatus FIRM }
    }
    estimate_parasitics -placement
}

# REPORTS
foreach corner {slow fast} {
    report_clock_latency -scenes $corner -digits 3
}
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_tns -digits 3
report_check_types -max_slew -max_capacitance -max_fanout

save_stage cts
