source flow/load.tcl
load_stage place_detail
set_routing_layers -signal $routing(signal_layers) -clock $cts(tree_layers)

source flow/trees.tcl

# WIRE ESTIMATE
# Long clock wires are priced by the layer that they will route on. The platform's Metal5 value
# gives about 0.09 fF/um at slow, where the routed, extracted horizontal clock wires read 0.14 to
# 0.16, so the gated trees that run along an SRAM's edge came out up to 0.13 ns late after
# routing. The tree stage raises that layer's capacitance by the measured ratio.
set channel [open $platform/setRC.tcl]
set rc_text [read $channel]
close $channel
foreach {layer factor} $cts(layer_capacitance) {
    if {![regexp "set_layer_rc -layer $layer -resistance (\\S+) -capacitance (\\S+)" $rc_text -> resistance capacitance]} {
        error "no wire values for $layer in $platform/setRC.tcl"
    }
    foreach {corner scale} $timing(rc_scale) {
        set_layer_rc -layer $layer -resistance [expr {$resistance * $scale}] \
            -capacitance [expr {$capacitance * $scale * $factor}] -corner $corner
    }
}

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
set leaf_cells [dict create]

# CLOCK GATES
# Placement leaves a gate by its enable logic, up to 165 um from the registers that it clocks,
# and the gate drives no better than the smallest buffer. Each gate moves to the middle of its
# registers. A gate with at most the fanout limit clocks its registers directly. A larger group
# gets a tree after the gate, of which the gate drives up to cts(gate_drive) buffers beside it.
# The trees are sized, and then a gate that leaves its loads a transition over the gate limit gets
# a buffer beside it, which drives its registers or the buffers beside it; those buffers then go
# back to the middle of their registers. The gates' clock pins are off their nets while this is
# timed, so that the clock net, which has no tree yet, does not slow the gates' inputs. A gate
# hangs higher in its clock's tree by the depth of its own tree and its own delay.
proc gate_points {gate} {
    lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        list $iterm {*}[pin_centre $iterm] 1
    }
}

proc gate_slew {gate} {
    tcl::mathfunc::max {*}[lmap point [gate_points $gate] { iterm_slew [lindex $point 0] }]
}

proc gate_name {gate} {
    string map {. _ \\ {} [ {} ] {}} [$gate getName]
}

set ring_net [[$block findBTerm ring_clk] getNet]
set gates [lmap inst [$block getInsts] { if {[[$inst getMaster] getName] ne $cts(clock_gate)} continue; set inst }]
set gate_clocks [dict create]
set gate_depths [dict create]
set gate_trees {}
set homes [dict create]
foreach gate $gates {
    set points [gate_points $gate]
    lassign [medoid $points] -> x y
    $gate setLocation [to_dbu $x] [to_dbu $y]
    set clock_of [[$gate findITerm CLK] getNet]
    dict set gate_clocks $gate $clock_of
    [$gate findITerm CLK] disconnect
    if {[llength $points] <= $cts(fanout)} {
        dict set gate_depths $gate 0
        continue
    }
    set prefix [expr {$clock_of eq $ring_net ? "ring_clk_gate" : "clk_gate"}]
    set before [dict keys $leaf_cells]
    dict set gate_depths $gate [grow [[$gate findITerm GCLK] getNet] $points "${prefix}_[gate_name $gate]" $cts(gate_drive)]
    foreach inst [dict keys $leaf_cells] {
        if {$inst ni $before} { lappend gate_trees $inst }
    }
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        dict set homes $inst [$inst getLocation]
        $inst setLocation {*}[$gate getLocation]
    }
}
size_for_slew $gate_trees
estimate_parasitics -placement
set buffered 0
foreach gate $gates {
    set points [gate_points $gate]
    set slew [gate_slew $gate]
    if {$slew <= $cts(gate_slew)} continue
    set prefix [expr {[dict get $gate_clocks $gate] eq $ring_net ? "ring_clk_gate" : "clk_gate"}]
    set depth [dict get $gate_depths $gate]
    lassign [$gate getLocation] x y
    set output [tree_buffer "${prefix}_[gate_name $gate]_[expr {$depth + 1}]_0" [lindex $cts(leaf_masters) 0] \
        [microns $x] [microns $y] [[$gate findITerm GCLK] getNet]]
    $output setSigType CLOCK
    foreach point $points {
        set inst [[lindex $point 0] getInst]
        if {[dict exists $homes $inst]} {
            $inst setLocation {*}[dict get $homes $inst]
            $inst swapMaster [$library findMaster [lindex $cts(leaf_masters) 0]]
        }
        attach [lindex $point 0] $output
    }
    dict set leaf_cells [lindex $tree_cells end] [expr {$depth + 1}]
    dict set gate_depths $gate [expr {$depth + 1}]
    incr buffered
    puts [format "Clock gate %s: %d loads at %.3f ns, buffered" [$gate getName] [llength $points] $slew]
}
dict for {gate net} $gate_clocks {
    [$gate findITerm CLK] connect $net
}
puts [format "Clock gates: %d moved to their registers, %d buffered" [llength $gates] $buffered]

proc gate_height {gate} {
    expr {[dict get $::gate_depths $gate] + 1 + $::cts(gate_stages)}
}

# REGIONS
# The H-tree's leaf regions, each with its registers, clock gates and SRAM clock pins.
set columns [expr {1 << (($cts(levels) + 1) / 2)}]
set rows [expr {1 << ($cts(levels) / 2)}]
proc leaf_of {x y} {
    global core_x1 core_y1 core_x2 core_y2 columns rows
    set column [expr {min($columns - 1, max(0, int(($x - $core_x1) * $columns / ($core_x2 - $core_x1))))}]
    set row [expr {min($rows - 1, max(0, int(($y - $core_y1) * $rows / ($core_y2 - $core_y1))))}]
    return [list $column $row]
}

set region_items [dict create]
set region_srams [dict create]
foreach iterm $sinks {
    set inst [$iterm getInst]
    lassign [pin_centre $iterm] x y
    if {[[$inst getMaster] isBlock]} {
        dict lappend region_srams [leaf_of $x $y] [list $iterm $x $y]
    } elseif {[[$inst getMaster] getName] eq $cts(clock_gate)} {
        dict lappend region_items [leaf_of $x $y] [list $iterm $x $y [gate_height $inst]]
    } else {
        dict lappend region_items [leaf_of $x $y] [list $iterm $x $y 1]
    }
}

# SMALL REGIONS
# A region with fewer items than cts(region_least) joins the region whose centre is nearest to
# its items, and its branch of the H-tree is left out. On its own such a region got two levels of
# single-load buffers under a tap as strong as the others, which left its registers up to 0.4 ns
# early.
proc region_centre {region} {
    global core_x1 core_y1 core_x2 core_y2 columns rows
    lassign $region column row
    list [expr {$core_x1 + ($column + 0.5) * ($core_x2 - $core_x1) / $columns}] \
        [expr {$core_y1 + ($row + 0.5) * ($core_y2 - $core_y1) / $rows}]
}

proc region_size {region} {
    global region_items region_srams
    expr {([dict exists $region_items $region] ? [llength [dict get $region_items $region]] : 0) + \
        ([dict exists $region_srams $region] ? [llength [dict get $region_srams $region]] / 2 : 0)}
}

set regions [lsort -unique [concat [dict keys $region_items] [dict keys $region_srams]]]
set small [lmap region $regions { if {[region_size $region] >= $cts(region_least)} continue; set region }]
foreach region $small {
    set points [concat [expr {[dict exists $region_items $region] ? [dict get $region_items $region] : {}}] \
        [expr {[dict exists $region_srams $region] ? [dict get $region_srams $region] : {}}]]
    lassign [centroid $points] x y
    set nearest {}
    foreach other $regions {
        if {$other in $small} continue
        lassign [region_centre $other] centre_x centre_y
        set distance [expr {abs($centre_x - $x) + abs($centre_y - $y)}]
        if {$nearest eq "" || $distance < [lindex $nearest 0]} {
            set nearest [list $distance $other]
        }
    }
    set target [lindex $nearest 1]
    foreach kind {region_items region_srams} {
        if {[dict exists [set $kind] $region]} {
            dict lappend $kind $target {*}[dict get [set $kind] $region]
            dict unset $kind $region
        }
    }
    puts [format "Region %s: %d items join region %s" $region [llength $points] $target]
}

proc serves_sinks {x y width height} {
    global region_items region_srams core_x1 core_y1 core_x2 core_y2 columns rows
    foreach region [lsort -unique [concat [dict keys $region_items] [dict keys $region_srams]]] {
        lassign $region column row
        set centre_x [expr {$core_x1 + ($column + 0.5) * ($core_x2 - $core_x1) / $columns}]
        set centre_y [expr {$core_y1 + ($row + 0.5) * ($core_y2 - $core_y1) / $rows}]
        if {abs($centre_x - $x) < $width / 2 && abs($centre_y - $y) < $height / 2} {
            return 1
        }
    }
    return 0
}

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
# distance gets repeaters at equal steps, and a branch whose half holds no sink is left out. The
# last level's buffers are the leaf taps.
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
            if {![serves_sinks [expr {$x + $dx}] [expr {$y + $dy}] $width $height]} continue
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
# Below each tap a tree sized from the region's sinks. Sizes even out one level between regions but
# not two, so a region has at least one level less than the deepest. Each SRAM's two clock pins get a buffer in
# front of them, which hangs as high in the region's tree as the SRAM's lead over its registers
# needs. Where a whole level is too much, a driver of its own beside the tap feeds the SRAM's
# buffer from the net above the tap, and its size sets the lead.
set sram_buffers {}
set sram_drivers [dict create]
set sram_paths [dict create]
set deepest 0
foreach region [dict keys $region_items] {
    set deepest [expr {max($deepest, [levels_needed [dict get $region_items $region]])}]
}
foreach node $nodes {
    lassign $node x y width height tap_output
    set region [leaf_of $x $y]
    set tap_place [lmap value [[[lindex [lmap iterm [$tap_output getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getInst] getLocation] { microns $value }]
    set items [expr {[dict exists $region_items $region] ? [dict get $region_items $region] : {}}]
    set srams [expr {[dict exists $region_srams $region] ? [dict get $region_srams $region] : {}}]
    foreach inst [lsort -unique [lmap point $srams { [lindex $point 0] getInst }]] {
        set pins_of [lmap point $srams { if {[[lindex $point 0] getInst] ne $inst} continue; set point }]
        lassign [centroid $pins_of] x y
        set box [$inst getBBox]
        set y [expr {$y < [microns [expr {([$box yMin] + [$box yMax]) / 2}]] ? $y - $keep_out : $y + $keep_out}]
        set name "clk_sram_[string map {. _ \\ {} [ {} ] {}} [$inst getName]]"
        lassign [dict get $cts(sram_lead) [[$inst getMaster] getName]] master height driver_master
        tree_buffer $name $master $x $y $tap_output
        set buffer [lindex $tree_cells end]
        foreach point $pins_of {
            attach [lindex $point 0] [[$buffer findITerm X] getNet]
        }
        [$buffer findITerm A] disconnect
        set input [$buffer findITerm A]
        if {$driver_master ne ""} {
            set driven [tree_buffer "${name}_driver" $driver_master $x $y $tap_output]
            set driver [lindex $tree_cells end]
            [$driver findITerm A] disconnect
            $input connect $driven
            set input [$driver findITerm A]
            dict set sram_drivers $buffer $driver
            dict set sram_paths $buffer [list $x $y {*}$tap_place]
        }
        lappend items [list $input $x $y $height]
        lappend sram_buffers $buffer
    }
    set region_name "clk_leaf_[join $region _]"
    set depth [grow $tap_output $items $region_name 0 [expr {$deepest - 1}]]
    puts [format "Region %s: %d sinks, %d levels" $region [llength $items] $depth]
}

# RING CLOCK
# ring_clk serves the ring's corner by the west edge: one tap at the middle of its registers with
# a tree sized as the regions' are.
set ring_items {}
foreach iterm [$ring_net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $cts(clock_gate)} {
        lappend ring_items [list $iterm {*}[pin_centre $iterm] [gate_height $inst]]
    } else {
        lappend ring_items [list $iterm {*}[pin_centre $iterm] 1]
    }
}
set ring_tap [tree_buffer ring_clk_tap $cts(tree_buffer) {*}[lrange [medoid $ring_items] 1 2] $ring_net]
# ring_clk's port drives the tap alone, so the tree reaches as high as its highest gate.
set highest [tcl::mathfunc::max {*}[lmap item $ring_items { lindex $item 3 }]]
set depth [grow $ring_tap $ring_items ring_clk_leaf 0 [expr {$highest - 1}]]
puts [format "Ring clock: %d sinks, %d levels" [llength $ring_items] $depth]
puts [format "Clock tree: %d buffers, %d SRAMs on their own buffers" [llength $tree_cells] [llength $sram_buffers]]

# TREE TIMING
# Port budgets follow the built tree from here on, so the constraints are read again.
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# SIZES
# Each leaf buffer is the smallest that meets the transition limit at its loads.
size_for_slew [dict keys $leaf_cells]

proc arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 4 $pin }
    if {![regexp {\((ring_)?clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return ""
    }
    expr {($early + $late) / 2}
}

# The arrival of each register's clock pin, SRAMs left out, and the mean and spread of each clock.
proc register_arrivals {} {
    set arrivals [dict create]
    set means [dict create]
    set spreads [dict create]
    foreach clock {clk ring_clk} {
        set times {}
        foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
            if {[get_property [get_property $pin instance] is_memory]} continue
            set time [arrival $pin]
            if {$time eq ""} continue
            dict set arrivals [get_full_name $pin] $time
            lappend times $time
        }
        dict set means $clock [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        dict set spreads $clock [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    }
    list $arrivals $means $spreads
}

# The registers below a net of the tree, through buffers and clock gates.
proc registers_below {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        if {[$inst findITerm X] ne "NULL"} {
            lappend found {*}[registers_below [[$inst findITerm X] getNet]]
        } elseif {[$master getName] eq $::cts(clock_gate)} {
            lappend found {*}[registers_below [[$inst findITerm GCLK] getNet]]
        } else {
            lappend found "[get_full_name [get_cells [$inst getName]]]/[[$iterm getMTerm] getName]"
        }
    }
    return $found
}

# BALANCE
# Buffer sizes even out what the level count leaves, from the taps down: a buffer whose
# registers arrive on average later than the mean of its clock by more than the tolerance grows
# one size, and one whose registers arrive earlier shrinks, as far as its transition allows.
# The taps take part one level above the deepest leaf tree, since a tap of a light region is as
# strong as one of the heaviest and leaves its registers early.
set balanced $leaf_cells
set top [expr {[tcl::mathfunc::max {*}[dict values $leaf_cells]] + 1}]
foreach inst $tree_cells {
    if {[regexp "^(clk_h$cts(levels)_\\d+|ring_clk_tap)\$" [$inst getName]]} {
        dict set balanced $inst $top
    }
}
# A buffer that a clock gate drives beside it grows only as far as the gate's transition allows.
set beside_gates [dict create]
foreach gate $gates {
    foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$iterm isInputSignal]} { dict set beside_gates [$iterm getInst] $gate }
    }
}
set below [dict create]
dict for {inst level} $balanced {
    dict set below $inst [registers_below [[$inst findITerm X] getNet]]
}
for {set round 0} {$round < $cts(balance_rounds)} {incr round} {
    for {set level $top} {$level >= 1} {incr level -1} {
        estimate_parasitics -placement
        lassign [register_arrivals] arrivals means spreads
        set grown {}
        set shrunk {}
        dict for {inst inst_level} $balanced {
            if {$inst_level != $level} continue
            set below_pins [dict get $below $inst]
            if {[llength $below_pins] == 0} continue
            set clock [expr {[string match ring_* [$inst getName]] ? "ring_clk" : "clk"}]
            set mean [expr {[tcl::mathop::+ {*}[lmap pin $below_pins { dict get $arrivals $pin }]] / [llength $below_pins]}]
            set late [expr {$mean - [dict get $means $clock]}]
            if {$late > $cts(balance_tolerance)} {
                if {[resize $inst 1]} { lappend grown $inst }
            } elseif {$late < -$cts(balance_tolerance)} {
                if {[resize $inst -1]} { lappend shrunk $inst }
            }
        }
        estimate_parasitics -placement
        set undone 0
        foreach inst $shrunk {
            if {[load_slew $inst] > $cts(leaf_slew)} {
                resize $inst 1
                incr undone
            }
        }
        foreach inst $grown {
            if {[dict exists $beside_gates $inst] && [gate_slew [dict get $beside_gates $inst]] > $cts(gate_slew)} {
                resize $inst -1
                incr undone
            }
        }
        puts [format "Balance round %d, level %d: %d grown, %d shrunk, %d kept for transition" $round $level \
            [llength $grown] [expr {[llength $shrunk] - $undone}] $undone]
    }
}

# TRIM
# What the sizes cannot even out is moved by a level. Each clock gate and each buffer that drives
# registers is judged by the mean arrival of the registers below it at the slow corner against
# the mean of its clock. One later than the tolerance hangs on the net above its own, where that
# net has room under the fanout limit. One earlier shrinks a size where the transition allows,
# and otherwise hangs on the output of the nearest buffer beside it that has room. A move is
# made only where the delay of the level that it takes out or adds, as timed, brings the
# registers nearer the mean. A gate's own output takes no more loads, and no buffer is left
# without loads. Each move is timed and stays only where its registers came nearer the mean and
# the clock's register spread did not grow; each round is then legalized and timed again.
proc clock_of_inst {inst} {
    expr {[string match ring_* [$inst getName]] || ([dict exists $::gate_clocks $inst] && \
        [dict get $::gate_clocks $inst] eq $::ring_net) ? "ring_clk" : "clk"}
}

proc unit_input {inst} {
    $inst findITerm [expr {[dict exists $::gate_clocks $inst] ? "CLK" : "A"}]
}

proc unit_off {inst arrivals means} {
    set below [dict get $::trim_below $inst]
    expr {[tcl::mathop::+ {*}[lmap pin $below { dict get $arrivals $pin }]] / [llength $below] - \
        [dict get $means [clock_of_inst $inst]]}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc sta_pin {iterm} {
    get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"
}

# The delay that a buffer adds, from its input to the first of its loads.
proc stage_delay {inst} {
    set load [lindex [lmap iterm [[[$inst findITerm X] getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }] 0]
    expr {[arrival [sta_pin $load]] - [arrival [sta_pin [$inst findITerm A]]]}
}

set trim_below [dict create]
foreach gate $gates {
    dict set trim_below $gate [registers_below [[$gate findITerm GCLK] getNet]]
}
dict for {inst level} $leaf_cells {
    if {$level != 1} continue
    set direct [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getInst] findITerm X] ne "NULL"} continue
        set iterm
    }]
    if {[llength $direct] == 0} continue
    dict set trim_below $inst [registers_below [[$inst findITerm X] getNet]]
}
dict for {inst below_pins} $trim_below {
    if {[llength $below_pins] == 0} { dict unset trim_below $inst }
}

estimate_parasitics -placement
lassign [register_arrivals] arrivals means spreads
set trim_kept {}
puts [format "Trim start: register spread %.3f ns at slow, mean %.3f ns" [dict get $spreads clk] [dict get $means clk]]
for {set round 0} {$round < $cts(trim_rounds)} {incr round} {
    set order [lsort -real -decreasing -index 0 [lmap inst [dict keys $trim_below] {
        list [expr {abs([unit_off $inst $arrivals $means])}] $inst
    }]]
    set tried 0
    set kept 0
    foreach entry $order {
        lassign $entry size inst
        if {$size <= $cts(trim_tolerance)} break
        set off [unit_off $inst $arrivals $means]
        if {abs($off) <= $cts(trim_tolerance)} continue
        set input [unit_input $inst]
        set net [$input getNet]
        if {[load_count $net] < 2} continue
        set change ""
        set target ""
        if {$off > 0} {
            set above [net_above $net]
            if {$above eq $net || [load_count $above] >= $cts(fanout)} continue
            if {[[[driver_of $above] getMaster] getName] eq $cts(clock_gate)} continue
            set predicted [expr {$off - [stage_delay [driver_of $net]]}]
            set target $above
        } else {
            if {![dict exists $gate_clocks $inst] && [resize $inst -1]} {
                if {[load_slew $inst] <= $cts(leaf_slew)} {
                    set change size
                } else {
                    resize $inst 1
                }
            }
            if {$change eq ""} {
                lassign [$inst getLocation] x y
                set nearest {}
                foreach iterm [$net getITerms] {
                    set other [$iterm getInst]
                    if {![$iterm isInputSignal] || $other eq $inst || [$other findITerm X] eq "NULL"} continue
                    if {[string match clk_sram_* [$other getName]]} continue
                    if {[load_count [[$other findITerm X] getNet]] >= $cts(fanout)} continue
                    lassign [$other getLocation] other_x other_y
                    set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
                    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
                        set nearest [list $distance $other]
                    }
                }
                if {$nearest eq ""} continue
                set other [lindex $nearest 1]
                set predicted [expr {$off + [stage_delay $other]}]
                set target [[$other findITerm X] getNet]
            }
        }
        if {$change eq ""} {
            if {abs($predicted) > abs($off) - 0.02} continue
            attach $input $target
            set change net
        }
        incr tried
        estimate_parasitics -placement
        lassign [register_arrivals] trial_arrivals trial_means trial_spreads
        set now [unit_off $inst $trial_arrivals $trial_means]
        set wider [expr {[dict get $trial_spreads clk] > [dict get $spreads clk] + 0.0005 || \
            [dict get $trial_spreads ring_clk] > [dict get $spreads ring_clk] + 0.0005}]
        set verdict kept
        if {abs($now) < abs($off) && !$wider} {
            set arrivals $trial_arrivals
            set means $trial_means
            set spreads $trial_spreads
            lappend trim_kept [list $inst $change $net]
            incr kept
        } else {
            if {$change eq "net"} {
                attach $input $net
            } else {
                resize $inst 1
            }
            set verdict undone
        }
        puts [format "Trim %s %s: %+.3f ns to %+.3f ns, spread %.3f ns, %s" [$inst getName] \
            [expr {$change eq "size" ? "smaller" : ($off > 0 ? "up" : "down")}] $off $now [dict get $trial_spreads clk] $verdict]
    }
    detailed_placement
    estimate_parasitics -placement
    lassign [register_arrivals] arrivals means spreads
    puts [format "Trim round %d: %d moves tried, %d kept, register spread %.3f ns at slow, ring clock %.3f ns" \
        $round $tried $kept [dict get $spreads clk] [dict get $spreads ring_clk]]
    if {$kept == 0} break
}

# SRAM LEAD
# An SRAM with a driver of its own gets the smallest driver whose lead reaches its aim at the slow
# corner, from sg13g2_buf_1 up. Where the driver beside the SRAM's buffer leads by more, the
# driver moves towards the tap in steps, so that its output drives more of the wire. A driver that
# has grown steps out too: one size apart the lead moved by about 0.05 ns, and an SRAM whose aim
# fell between two sizes kept the smaller one under its window.
# Each takes the setting whose lead comes nearest the aim, and none that leaves the transition at
# the SRAM's clock pins over the limit. Each round is legalized before it is timed, since
# legalization moved leads by up to 0.02 ns. An SRAM without
# one that leads by less than its window gets a larger buffer.
# Moves a driver the given number of steps from beside its SRAM's buffer towards the tap.
proc set_driver_step {driver path step} {
    global cts
    lassign $path x1 y1 x2 y2
    set share [expr {double($step) / $cts(sram_steps) * $cts(sram_reach)}]
    lassign [clear_of_macros [expr {$x1 + $share * ($x2 - $x1)}] [expr {$y1 + $share * ($y2 - $y1)}]] x y
    $driver setLocation [to_dbu $x] [to_dbu $y]
}

# The clock pins of each wrapper's flip-flops, those behind the wrapper's own clock gates
# included and the gates themselves left out, as the clock check counts them.
set wrapper_registers [dict create]
foreach pin [all_registers -edge_triggered -clock_pins] {
    if {[get_property [get_property $pin instance] is_memory]} continue
    if {[regexp {^(.*\.u_ram)\.} [get_full_name $pin] -> wrapper]} {
        dict lappend wrapper_registers $wrapper $pin
    }
}

proc sram_lead {buffer} {
    set sram [[lindex [lmap iterm [[[$buffer findITerm X] getNet] getITerms] { if {[$iterm isOutputSignal]} continue; set iterm }] 0] getInst]
    set sram_name [get_full_name [get_cells [$sram getName]]]
    set wrapper [regsub {\.g_(256|512)\.u_macro$} $sram_name {}]
    set registers [dict get $::wrapper_registers $wrapper]
    set lead [expr {[tcl::mathop::+ {*}[lmap pin $registers { arrival $pin }]] / [llength $registers] - [arrival [get_pins $sram_name/A_CLK]]}]
    set slew [tcl::mathfunc::max {*}[lmap pin [get_pins "$sram_name/A_CLK $sram_name/B_CLK"] { get_property $pin slew_max }]]
    list $sram $wrapper $lead $slew
}
# A trim move can take a wrapper's registers so early, or so late, that no driver setting brings
# the SRAM's lead near its aim. The trim moves under such a wrapper are then undone, latest first,
# until the lead comes near the aim or passes it, and the loop runs once more from the start.
set redo {}
foreach pass {1 2} {
    if {$pass == 2 && [llength $redo] == 0} break
    dict for {buffer driver} $sram_drivers {
        set_driver_step $driver [dict get $sram_paths $buffer] 0
    }
    dict for {buffer driver} $sram_drivers {
        $driver swapMaster [$library findMaster [lindex $cts(leaf_masters) 0]]
    }
    set settled {}
    set last_leads [dict create]
    set steps [dict create]
    for {set round 0} {$round <= [llength $cts(leaf_masters)] + $cts(sram_steps)} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        set changed 0
        foreach buffer $sram_buffers {
            lassign [sram_lead $buffer] sram wrapper lead slew
            set master [[$sram getMaster] getName]
            lassign [dict get $cts(sram_window) $master] least most
            if {[dict exists $sram_drivers $buffer]} {
                set driver [dict get $sram_drivers $buffer]
                set step [expr {[dict exists $steps $buffer] ? [dict get $steps $buffer] : 0}]
                puts [format "SRAM %-45s leads its registers by %.3f ns with a %s driver %d steps out, pin transition %.3f ns" \
                    $wrapper $lead [[$driver getMaster] getName] $step $slew]
                if {$buffer in $settled} continue
                set aim [expr {[dict get $cts(sram_aim) $master] + [dict get $cts(sram_route_offset) $master]}]
                if {$slew > $cts(sram_slew) && $step > 0} {
                    set_driver_step $driver [dict get $sram_paths $buffer] [expr {$step - 1}]
                    dict set steps $buffer [expr {$step - 1}]
                    lappend settled $buffer
                    incr changed
                } elseif {$slew > $cts(sram_slew) || ($lead < $aim && $step == 0)} {
                    if {[resize $driver 1]} {
                        if {$slew <= $cts(sram_slew)} {
                            dict set last_leads $buffer $lead
                        }
                        incr changed
                    } else {
                        lappend settled $buffer
                    }
                } elseif {$lead > $aim && $step < $cts(sram_steps)} {
                    set_driver_step $driver [dict get $sram_paths $buffer] [expr {$step + 1}]
                    dict set steps $buffer [expr {$step + 1}]
                    dict set last_leads $buffer $lead
                    incr changed
                } else {
                    if {[dict exists $last_leads $buffer] && abs($aim - [dict get $last_leads $buffer]) < abs($lead - $aim)} {
                        if {$step > 0} {
                            set_driver_step $driver [dict get $sram_paths $buffer] [expr {$step - 1}]
                            dict set steps $buffer [expr {$step - 1}]
                        } else {
                            resize $driver -1
                        }
                        incr changed
                    }
                    lappend settled $buffer
                }
                continue
            }
            puts [format "SRAM %-45s leads its registers by %.3f ns, pin transition %.3f ns" $wrapper $lead $slew]
            if {$buffer in $settled} continue
            if {$lead < $least && [resize $buffer 1]} {
                incr changed
            } else {
                lappend settled $buffer
            }
        }
        if {$changed == 0} break
    }
    if {$pass == 2} break
    foreach buffer $sram_buffers {
        lassign [sram_lead $buffer] sram wrapper lead slew
        set master [[$sram getMaster] getName]
        set aim [expr {[dict get $cts(sram_aim) $master] + [dict get $cts(sram_route_offset) $master]}]
        set missed [expr {$lead - $aim}]
        if {abs($missed) <= $cts(sram_reach_slack)} continue
        set wrapper_pins [lmap pin [dict get $wrapper_registers $wrapper] { get_full_name $pin }]
        foreach move [lreverse $trim_kept] {
            lassign $move inst change old
            if {[llength [lmap pin [dict get $trim_below $inst] { if {$pin ni $wrapper_pins} continue; set pin }]] == 0} continue
            if {$change eq "net"} {
                attach [unit_input $inst] $old
            } else {
                resize $inst 1
            }
            set trim_kept [lsearch -all -inline -not -exact $trim_kept $move]
            estimate_parasitics -placement
            lassign [sram_lead $buffer] sram wrapper lead slew
            puts [format "SRAM %s: trim move of %s undone, lead %.3f ns" $wrapper [$inst getName] $lead]
            if {abs($lead - $aim) <= $cts(sram_reach_slack) || ($lead - $aim) * $missed < 0} break
        }
        lappend redo $buffer
    }
}

# PLACEMENT
# The tree buffers are legalized and then held, so that later steps keep the tree's balance.
detailed_placement
foreach inst $tree_cells {
    $inst setPlacementStatus FIRM
}
global_connect
check_placement
estimate_parasitics -placement

set masters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^(ring_)?clk_} [$inst getName]] || [[$inst getMaster] getName] eq $cts(clock_gate)} {
        dict incr masters [[$inst getMaster] getName]
    }
}
puts "Clock tree cells: [lsort -stride 2 $masters]"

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
