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
# needs. Where a whole level is too much, a driver of its own feeds the SRAM's buffer from a net of
# the region's tree. It starts beside the SRAM's buffer and steps towards the tap, and its size and
# place set the lead.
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
# net has room under the fanout limit. With cts(trim_siblings) set, it also tries the nets of that
# level beside it and the net above them, each timed, and takes the one that brings its registers
# nearest the mean, because a net above that the SRAMs' drivers have filled leaves a gate with
# its own tree late by a whole level. One earlier shrinks a size where the transition allows,
# and otherwise hangs on the output of the nearest buffer beside it that has room. A move is
# made only where the delay of the level that it takes out or adds, as timed, brings the
# registers nearer the mean by the trim gain. A gate's own output takes no more loads, and no
# buffer is left without loads. Each move is timed and stays only where its registers came nearer
# the mean by the trim gain and the clock's register spread did not grow; each round is then
# legalized and timed again.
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

# Nets that a late unit may move up to: the net above its own, the nets of the same level beside
# that one, nearest first, and the net above that, each with room and not a gate's output.
proc late_targets {net inst} {
    global cts
    set above [net_above $net]
    if {$above eq $net} { return {} }
    set targets {}
    set beside {}
    lassign [$inst getLocation] x y
    set driver [driver_of $above]
    set feed [net_above $above]
    if {$feed ne $above} {
        foreach iterm [$feed getITerms] {
            set other [$iterm getInst]
            if {![$iterm isInputSignal] || [$other findITerm X] eq "NULL"} continue
            if {[string match clk_sram_* [$other getName]]} continue
            set output [[$other findITerm X] getNet]
            lassign [$other getLocation] other_x other_y
            lappend beside [list [expr {abs($other_x - $x) + abs($other_y - $y)}] $output]
        }
        lappend beside [list Inf $feed]
    }
    foreach candidate [concat [list [list 0 $above]] [lsort -real -index 0 $beside]] {
        set target [lindex $candidate 1]
        if {$target in $targets || [load_count $target] >= $cts(fanout)} continue
        set target_driver [driver_of $target]
        if {$target_driver eq "" || [[$target_driver getMaster] getName] eq $cts(clock_gate)} continue
        lappend targets $target
    }
    return $targets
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
        if {$off > 0 && $cts(trim_siblings)} {
            # Each target is timed, and the one that brings the registers nearest the mean stays.
            set targets [late_targets $net $inst]
            if {[llength $targets] == 0} continue
            incr tried
            set best {}
            foreach target $targets {
                attach $input $target
                estimate_parasitics -placement
                lassign [register_arrivals] trial_arrivals trial_means trial_spreads
                set now [unit_off $inst $trial_arrivals $trial_means]
                set wider [expr {[dict get $trial_spreads clk] > [dict get $spreads clk] + 0.0005 || \
                    [dict get $trial_spreads ring_clk] > [dict get $spreads ring_clk] + 0.0005}]
                if {abs($now) < abs($off) - $cts(trim_gain) && !$wider && \
                        ($best eq "" || abs($now) < abs([lindex $best 1]))} {
                    set best [list $target $now $trial_arrivals $trial_means $trial_spreads]
                }
                attach $input $net
            }
            if {$best ne ""} {
                lassign $best target now arrivals means spreads
                attach $input $target
                lappend trim_kept [list $inst net $net up]
                incr kept
                set verdict "kept on [$target getName]"
            } else {
                set now $off
                set verdict "undone, [llength $targets] nets tried"
            }
            puts [format "Trim %s up: %+.3f ns to %+.3f ns, spread %.3f ns, %s" [$inst getName] $off $now \
                [dict get $spreads clk] $verdict]
            continue
        }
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
            if {abs($predicted) > abs($off) - $cts(trim_gain)} continue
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
        if {abs($now) < abs($off) - $cts(trim_gain) && !$wider} {
            set arrivals $trial_arrivals
            set means $trial_means
            set spreads $trial_spreads
            lappend trim_kept [list $inst $change $net [expr {$change eq "size" ? "smaller" : ($off > 0 ? "up" : "down")}]]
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
# Each SRAM's lead over its wrapper's registers at the slow corner is set after the trim, which
# may have moved the wrapper's registers by a level. An SRAM with a driver of its own starts from
# sg13g2_buf_1 beside its buffer. Where it leads by less than its aim, the driver grows a size at a
# time. Where it leads by more, the driver moves towards the tap in steps, so that its output
# drives more of the wire; a driver that has grown steps out too, since one size apart the lead
# moved by about 0.05 ns. Where the largest driver beside the buffer still leads by less than
# its aim, by more than the reach slack, the driver hangs on the net above its own and starts from
# the smallest size; on a full net it gets an added buffer of its own. Where a driver at its last
# step leads by more, a buffer of its own shrinks. Where the smallest driver still does, the driver
# gets a buffer of its own between it and its net, of the largest size, which then shrinks, and
# after that hangs on the nearest net below its own that has room. A driver that has moved one
# way does not move back. Each takes the setting that it has tried whose lead came nearest the
# aim, and none that leaves the transition at the SRAM's clock pins over the limit. Each round is
# legalized before it is timed, since legalization moved leads by up to 0.02 ns.
# A tree level is 0.1 to 0.25 ns at slow, more than the 0.05 ns window of the 256x32 SRAMs, and
# the driver's sizes and steps did not always bridge it: g_tap[5] led by 0.224 ns at most on its
# net and 0.326 ns at least on the net above, around an aim of 0.281 ns. The buffers of its own
# fill that gap.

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

proc sram_aim {sram} {
    set master [[$sram getMaster] getName]
    expr {[dict get $::cts(sram_aim) $master] + [dict get $::cts(sram_route_offset) $master]}
}

# The cell whose input net sets an SRAM's height in the tree: its driver, or its buffer.
proc sram_unit {buffer} {
    expr {[dict exists $::sram_drivers $buffer] ? [dict get $::sram_drivers $buffer] : $buffer}
}

# The output nets of the tree buffers that the net drives, with room under the fanout limit,
# nearest the point first. SRAM buffers and drivers are left out, since their nets serve one SRAM.
proc nets_below {net x y} {
    global cts
    set found {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst findITerm X] eq "NULL" || [string match clk_sram_* [$inst getName]]} continue
        set output [[$inst findITerm X] getNet]
        if {[load_count $output] >= $cts(fanout)} continue
        lassign [$inst getLocation] other_x other_y
        lappend found [list [expr {abs([microns $other_x] - $x) + abs([microns $other_y] - $y)}] $output]
    }
    lmap entry [lsort -real -index 0 $found] { lindex $entry 1 }
}

# A driver that has changed nets steps out towards the driver of its new net.
proc follow_net {buffer} {
    global sram_paths
    set source [driver_of [[[sram_unit $buffer] findITerm A] getNet]]
    lassign [$source getLocation] x y
    dict set sram_paths $buffer [list {*}[lrange [dict get $sram_paths $buffer] 0 1] [microns $x] [microns $y]]
}

# Puts an SRAM's driver, or its buffer, back to a setting that it has tried.
proc restore_setting {buffer setting} {
    global library sram_drivers sram_paths steps cts
    lassign $setting gap lead net master step path own_master
    set unit [sram_unit $buffer]
    set input [$unit findITerm A]
    if {[$input getNet] ne $net} {
        if {[load_count $net] < $cts(fanout)} {
            attach $input $net
        } else {
            lassign [$unit getLocation] x y
            hang $net [list [list $input [microns $x] [microns $y]]]
        }
    }
    $unit swapMaster [$library findMaster $master]
    if {$own_master ne "" && [own_buffer $unit] ne ""} {
        [own_buffer $unit] swapMaster [$library findMaster $own_master]
    }
    if {[dict exists $sram_drivers $buffer]} {
        dict set sram_paths $buffer $path
        set_driver_step $unit $path $step
        dict set steps $buffer $step
    }
}

# The buffer that an SRAM's driver hangs on where it drives nothing else, as the buffers that
# hang adds beside a full net do.
proc own_buffer {unit} {
    set net [[$unit findITerm A] getNet]
    set source [driver_of $net]
    if {$source eq "" || [load_count $net] != 1 || ![string match *_extra_* [$source getName]]} {
        return ""
    }
    return $source
}

proc tried_best {buffer} {
    lindex [lsort -real -index 0 [dict get $::tried $buffer]] 0
}

# Goes back to the setting tried whose lead came nearest the aim, where it beats the present one.
proc set_best {buffer wrapper lead aim} {
    set best [tried_best $buffer]
    if {$best eq "" || [lindex $best 0] >= abs($lead - $aim) - 0.002} {
        return 0
    }
    restore_setting $buffer $best
    puts [format "SRAM %s: back to the %s on %s %d steps out, lead %.3f ns" $wrapper \
        [lindex $best 3] [[lindex $best 2] getName] [lindex $best 4] [lindex $best 1]]
    return 1
}

# Hangs a driver below a new buffer of the largest leaf size on its net, back beside its SRAM.
proc deepen {buffer unit input net place wrapper} {
    global cts sram_paths steps deepened moved
    set lower [tree_buffer "[$unit getName]_extra_0" [lindex $cts(leaf_masters) end] {*}[lrange $place 1 2] $net]
    attach $input $lower
    set_driver_step $unit [dict get $sram_paths $buffer] 0
    dict set steps $buffer 0
    dict set deepened $buffer 1
    dict set moved $buffer down
    puts [format "SRAM %s: %s hangs down on a buffer of its own on %s" $wrapper [$unit getName] [$net getName]]
}

# Sets the lead of the given SRAM buffers. Moves are made at the end of a round, one driver at a
# time, so that each driver hung on a full net gets an added buffer of its own.
proc settle_leads {buffers} {
    global cts library sram_buffers sram_drivers sram_paths steps tried moved hung_on deepened
    foreach buffer $buffers {
        set unit [sram_unit $buffer]
        if {[dict exists $sram_drivers $buffer]} {
            set_driver_step $unit [dict get $sram_paths $buffer] 0
            $unit swapMaster [$library findMaster [lindex $cts(leaf_masters) 0]]
        }
        dict set steps $buffer 0
        dict set tried $buffer {}
        dict set moved $buffer ""
        dict unset deepened $buffer
        dict unset hung_on $buffer
    }
    set settled [lmap buffer $sram_buffers { if {$buffer in $buffers} continue; set buffer }]
    set rounds [expr {6 * ([llength $cts(leaf_masters)] + $cts(sram_steps))}]
    for {set round 0} {$round <= $rounds} {incr round} {
        detailed_placement
        estimate_parasitics -placement
        set changed 0
        set hangs [dict create]
        foreach buffer $sram_buffers {
            lassign [sram_lead $buffer] sram wrapper lead slew
            set unit [sram_unit $buffer]
            set master [[$unit getMaster] getName]
            set step [dict get $steps $buffer]
            set input [$unit findITerm A]
            set net [$input getNet]
            puts [format "SRAM %-45s leads its registers by %.3f ns with a %s %s %d steps out on %s, pin transition %.3f ns" \
                $wrapper $lead $master [expr {$unit eq $buffer ? "buffer" : "driver"}] $step [$net getName] $slew]
            if {$buffer in $settled} continue
            set aim [sram_aim $sram]
            if {$slew <= $cts(sram_slew)} {
                set path [expr {[dict exists $sram_paths $buffer] ? [dict get $sram_paths $buffer] : {}}]
                set own [own_buffer $unit]
                set own_master [expr {$own eq "" ? "" : [[$own getMaster] getName]}]
                dict lappend tried $buffer [list [expr {abs($lead - $aim)}] $lead $net $master $step $path $own_master]
            }
            set smallest [expr {$master eq [lindex $cts(leaf_masters) 0]}]
            set last_step [expr {$unit eq $buffer || $step == $cts(sram_steps)}]
            lassign [$unit getLocation] x y
            set place [list $input [microns $x] [microns $y]]
            set own [own_buffer $unit]
            if {$slew > $cts(sram_slew) && $step > 0} {
                set_driver_step $unit [dict get $sram_paths $buffer] [expr {$step - 1}]
                dict set steps $buffer [expr {$step - 1}]
                set back_lead ""
                foreach setting [dict get $tried $buffer] {
                    lassign $setting gap setting_lead setting_net setting_master setting_step
                    if {$setting_net eq $net && $setting_master eq $master && $setting_step == $step - 1} {
                        set back_lead $setting_lead
                        break
                    }
                }
                # A driver of the smallest size whose lead at the step back is still long hangs below
                # a buffer of its own, which delays its SRAM by one stage.
                if {$cts(sram_deepen_after_slew) && $smallest && $back_lead ne "" \
                    && $back_lead > $aim + $cts(sram_reach_slack) && ![dict exists $deepened $buffer]} {
                    deepen $buffer $unit $input $net $place $wrapper
                    incr changed
                    continue
                }
                if {$cts(sram_back_to_best) && $back_lead ne ""} {
                    set_best $buffer $wrapper $back_lead $aim
                }
                lappend settled $buffer
                incr changed
                continue
            }
            if {$slew > $cts(sram_slew) || ($lead < $aim && $step == 0)} {
                if {[resize $unit 1]} {
                    incr changed
                    continue
                }
                set above [net_above $net]
                if {$slew <= $cts(sram_slew) && $lead < $aim - $cts(sram_reach_slack) && [dict get $moved $buffer] ne "down" \
                    && $above ne $net} {
                    dict lappend hangs $above $place
                    dict set hung_on $buffer $above
                    dict set moved $buffer up
                    incr changed
                    continue
                }
            } elseif {$lead > $aim && !$last_step} {
                set_driver_step $unit [dict get $sram_paths $buffer] [expr {$step + 1}]
                dict set steps $buffer [expr {$step + 1}]
                incr changed
                continue
            } elseif {$lead > $aim && $last_step && $own ne "" && [resize $own -1]} {
                incr changed
                continue
            } elseif {$lead > $aim + $cts(sram_reach_slack) && $smallest && ![dict exists $deepened $buffer]} {
                deepen $buffer $unit $input $net $place $wrapper
                incr changed
                continue
            } elseif {$lead > $aim + $cts(sram_reach_slack) && $smallest && [dict get $moved $buffer] ne "up"} {
                set from [expr {[dict exists $hung_on $buffer] ? [dict get $hung_on $buffer] : \
                    ($own ne "" ? [[$own findITerm A] getNet] : $net)}]
                set below [lindex [nets_below $from {*}[lrange $place 1 2]] 0]
                if {$below ne ""} {
                    dict lappend hangs $below $place
                    dict set moved $buffer down
                    incr changed
                    continue
                }
            }
            if {[set_best $buffer $wrapper $lead $aim]} {
                incr changed
            }
            lappend settled $buffer
        }
        # Hung drivers start again from the smallest size beside their buffers, and step out
        # towards the driver of their new net.
        dict for {net places} $hangs {
            foreach place $places {
                hang $net [list $place]
                set unit [[lindex $place 0] getInst]
                set buffer [lindex [lmap buffer $sram_buffers { if {[sram_unit $buffer] ne $unit} continue; set buffer }] 0]
                $unit swapMaster [$library findMaster [lindex $cts(leaf_masters) 0]]
                dict set steps $buffer 0
                if {$unit ne $buffer} {
                    follow_net $buffer
                    set_driver_step $unit [dict get $sram_paths $buffer] 0
                }
                puts [format "SRAM %s: %s hangs %s on %s" [lindex [sram_lead $buffer] 1] [$unit getName] \
                    [dict get $moved $buffer] [[[lindex $place 0] getNet] getName]]
            }
        }
        if {$changed == 0} break
    }
    drop_idle_buffers
}

# Buffers that a move left without loads.
proc drop_idle_buffers {} {
    global tree_cells leaf_cells
    set dropped 1
    while {$dropped} {
        set dropped 0
        foreach inst $tree_cells {
            set output [[$inst findITerm X] getNet]
            if {[load_count $output] > 0} continue
            set tree_cells [lsearch -all -inline -not -exact $tree_cells $inst]
            dict unset leaf_cells $inst
            puts "Clock buffer [$inst getName]: no loads left, removed"
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
            set dropped 1
            break
        }
    }
}

set steps [dict create]
set tried [dict create]
set moved [dict create]
set hung_on [dict create]
set deepened [dict create]
settle_leads $sram_buffers

# LAST RESORT
# Where no setting brings an SRAM's lead into its window, the trim moves under its wrapper that
# took the lead out, up where it is short and down or smaller where it is long, are undone,
# latest first, until the lead is inside, and its lead is set again. Each is printed, since it
# gives up register skew for the lead.
set redo {}
foreach buffer $sram_buffers {
    lassign [sram_lead $buffer] sram wrapper lead slew
    lassign [dict get $cts(sram_window) [[$sram getMaster] getName]] least most
    if {$lead >= $least && $lead <= $most} continue
    set wrapper_pins [lmap pin [dict get $wrapper_registers $wrapper] { get_full_name $pin }]
    foreach move [lreverse $trim_kept] {
        lassign $move inst change old direction
        if {($lead < $least) != ($direction eq "up")} continue
        if {[llength [lmap pin [dict get $trim_below $inst] { if {$pin ni $wrapper_pins} continue; set pin }]] == 0} continue
        if {$change eq "net"} {
            attach [unit_input $inst] $old
        } else {
            resize $inst 1
        }
        set trim_kept [lsearch -all -inline -not -exact $trim_kept $move]
        estimate_parasitics -placement
        lassign [sram_lead $buffer] sram wrapper lead slew
        puts [format "SRAM %s: last resort, trim move of %s undone, lead %.3f ns" $wrapper [$inst getName] $lead]
        if {$lead >= $least && $lead <= $most} break
    }
    lappend redo $buffer
}
if {[llength $redo] > 0} {
    settle_leads $redo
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
