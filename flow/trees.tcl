set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set library [lindex [[ord::get_db] getLibs] 0]
set tree_cells {}

proc to_dbu {value} {
    global dbu
    expr {round($value * $dbu)}
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

# Places a buffer of the tree at x y (um) on the input net, and returns its output net, which
# takes the input's kind of signal.
proc tree_buffer {name master x y input} {
    global block library
    set inst [odb::dbInst_create $block [$library findMaster $master] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    $output setSigType [$input getSigType]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    $inst setLocation [to_dbu $x] [to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::tree_cells $inst
    return $output
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {points} {
    set count [llength $points]
    list [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 2 }]] / $count}]
}

# The point nearest the centroid, which lies among the points' own cells, where a centroid can
# fall on a macro between two channels.
proc medoid {points} {
    lassign [centroid $points] x y
    set nearest [lindex [lsort -real -index 0 [lmap point $points {
        list [expr {abs([lindex $point 1] - $x) + abs([lindex $point 2] - $y)}] $point
    }]] 0]
    lindex $nearest 1
}

# Splits {iterm x y} points into the given number of groups of near equal count. Each halving
# takes the cut, on either axis and near the middle count, that leaves the two halves the
# smallest spans, so that a group does not reach across a macro to registers on its far side.
# No group gets more points than the capacity.
proc split_points {points groups capacity} {
    global cts
    if {$groups <= 1 || [llength $points] <= 1} {
        return [list $points]
    }
    set first [expr {$groups / 2}]
    set count [llength $points]
    set middle [expr {double($count) * $first / $groups}]
    set low [expr {max(1, $count - ($groups - $first) * $capacity, int(floor($middle * (1 - $cts(split_slack)))))}]
    set high [expr {min($count - 1, $first * $capacity, int(ceil($middle * (1 + $cts(split_slack)))))}]
    if {$low > $high} {
        set low [set high [expr {int(round($middle))}]]
    }
    set best {}
    foreach axis {1 2} {
        set sorted [lsort -real -index $axis $points]
        for {set cut $low} {$cut <= $high} {incr cut} {
            set cost 0.0
            foreach part [list [lrange $sorted 0 $cut-1] [lrange $sorted $cut end]] {
                set xs [lmap point $part { lindex $point 1 }]
                set ys [lmap point $part { lindex $point 2 }]
                set cost [expr {$cost + [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
                    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
            }
            if {$best eq "" || $cost < [lindex $best 0]} {
                set best [list $cost $axis $cut]
            }
        }
    }
    lassign $best cost axis cut
    set sorted [lsort -real -index $axis $points]
    concat [split_points [lrange $sorted 0 $cut-1] $first $capacity] \
        [split_points [lrange $sorted $cut end] [expr {$groups - $first}] $capacity]
}

# Drives the points from the net through the given number of buffer levels. The lowest buffers
# each take a cluster of up to the library's fanout limit, and the levels above share out the
# clusters with an equal fanout. A clock gate is too weak for more than one load, so behind a
# gate the first level is a single buffer beside it.
proc drive {net points levels name {upper 0} {spare 0} {gate ""}} {
    global cts
    if {[llength $points] == 0} return
    set cluster [expr {int($cts(fanout) * $cts(fill))}]
    if {$gate ne ""} {
        lassign [$gate getLocation] x y
        set output [tree_buffer "${name}_0" $cts(tree_buffer) [microns $x] [microns $y] $net]
        drive $output $points [expr {$levels - 1}] "${name}_0"
        return
    }
    if {$levels == 0} {
        if {[llength $points] > $cts(fanout)} {
            error "clock net [$net getName] would drive [llength $points] sinks"
        }
        foreach point $points {
            set iterm [lindex $point 0]
            $iterm disconnect
            $iterm connect $net
        }
        return
    }
    if {$upper == 0} {
        set clusters [expr {ceil(double([llength $points]) / $cluster)}]
        set upper [expr {$levels == 1 ? 1 : max(2, min($cts(fanout), int(ceil(pow($clusters, 1.0 / $levels)))))}]
    }
    set planned [expr {$cluster * pow($upper, $levels - 1)}]
    set capacity [expr {int($cts(fanout) * pow($upper, $levels - 1))}]
    set groups [expr {min($cts(fanout) - $spare, int(ceil([llength $points] / $planned)))}]
    set index 0
    foreach group [split_points $points $groups $capacity] {
        set master [lindex $cts(leaf_buffers) [expr {min($levels, [llength $cts(leaf_buffers)]) - 1}]]
        set output [tree_buffer "${name}_$index" $master {*}[lrange [medoid $group] 1 2] $net]
        drive $output $group [expr {$levels - 1}] "${name}_$index" $upper
        incr index
    }
}

proc attach {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# The net that feeds the driver of the given net, or the net itself where a port or a cell that is
# not a buffer drives it.
proc net_above {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm A] ne "NULL"} {
            return [[[$iterm getInst] findITerm A] getNet]
        }
    }
    return $net
}

# Builds a tree from its sinks up to the root net. Items are {iterm x y height}, where height is
# the level of the buffer that must drive the pin: 1 for a register, more for a clock gate or an
# SRAM's buffer that takes the place of a buffer level. Each level clusters what it must drive
# into groups of the fanout limit by place, with a buffer at the middle of each, until the root
# can drive what is left, or as many as its capacity where the root is weak, and the tree has at
# least the given number of levels. Items that need more
# height than the tree reaches hang on the nets above the root. Returns the number of levels; the
# buffers are added to leaf_cells with their level.
proc grow {root items name {capacity 0} {least 0}} {
    global cts block library
    if {$capacity == 0} {
        set capacity $cts(fanout)
    }
    set level 1
    set made {}
    while 1 {
        set here $made
        set at_root 0
        foreach item $items {
            set height [lindex $item 3]
            if {$height == $level} {
                lappend here $item
            } elseif {$height == $level + 1} {
                incr at_root
            }
        }
        if {[llength $here] + $at_root <= $capacity && $level > $least} break
        set made {}
        set index 0
        set groups [expr {max(1, int(ceil(double([llength $here]) / $cts(fanout))))}]
        foreach group [split_points $here $groups $cts(fanout)] {
            lassign [medoid $group] -> x y
            set buffer_name "${name}_${level}_$index"
            set inst [odb::dbInst_create $block [$library findMaster [lindex $cts(leaf_masters) 0]] $buffer_name]
            set output [odb::dbNet_create $block "${buffer_name}_net"]
            $output setSigType CLOCK
            [$inst findITerm X] connect $output
            $inst setLocation [to_dbu $x] [to_dbu $y]
            $inst setPlacementStatus PLACED
            foreach point $group {
                attach [lindex $point 0] $output
            }
            lappend ::tree_cells $inst
            dict set ::leaf_cells $inst $level
            lappend made [list [$inst findITerm A] $x $y [expr {$level + 1}]]
            incr index
        }
        incr level
    }
    foreach point $here {
        attach [lindex $point 0] $root
    }
    set hung [dict create]
    foreach item $items {
        set net $root
        for {set height [lindex $item 3]} {$height > $level} {incr height -1} {
            set net [net_above $net]
        }
        if {[lindex $item 3] > $level} {
            dict lappend hung $net $item
        }
    }
    dict for {net hanging} $hung {
        hang $net $hanging
    }
    return [expr {$level - 1}]
}

proc load_count {net} {
    llength [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
}

# Hangs items on a net above a tree without taking it past the fanout limit. The items nearest
# the net's driver take the room that is left, and the rest go to added buffers of the driver's
# master beside it, fed from the net above the driver, so that they keep their height.
proc hang {net items} {
    global cts
    set room [expr {max(0, $cts(fanout) - [load_count $net])}]
    if {[llength $items] <= $room} {
        foreach item $items {
            attach [lindex $item 0] $net
        }
        return
    }
    set above [net_above $net]
    set driver [lindex [lmap iterm [$net getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getInst }] 0]
    if {$above eq $net} {
        error "clock net [$net getName] has room for $room of [llength $items] items and no buffer above it"
    }
    lassign [$driver getLocation] x y
    set x [microns $x]
    set y [microns $y]
    set sorted [lsort -real -index 0 [lmap item $items {
        list [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}] $item
    }]]
    set sorted [lmap entry $sorted { lindex $entry 1 }]
    foreach item [lrange $sorted 0 $room-1] {
        attach [lindex $item 0] $net
    }
    set rest [lrange $sorted $room end]
    set added {}
    set index [llength [lsearch -all -glob [lmap inst $::tree_cells { $inst getName }] "[$driver getName]_extra_*"]]
    foreach group [split_points $rest [expr {int(ceil(double([llength $rest]) / $cts(fanout)))}] $cts(fanout)] {
        set output [tree_buffer "[$driver getName]_extra_$index" [[$driver getMaster] getName] $x $y $above]
        set buffer [lindex $::tree_cells end]
        [$buffer findITerm A] disconnect
        $output setSigType CLOCK
        foreach item $group {
            attach [lindex $item 0] $output
        }
        lappend added [list [$buffer findITerm A] $x $y]
        incr index
    }
    puts [format "Clock net %s: %d items hung, %d on %d added buffers" [$net getName] [llength $items] [llength $rest] [llength $added]]
    hang $above $added
}

proc load_pins {inst} {
    set pins {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"]
        }
    }
    return $pins
}

# The slowest transition at the buffer's loads over both corners, which is the slow one's.
proc load_slew {inst} {
    tcl::mathfunc::max 0 {*}[lmap pin [load_pins $inst] { get_property $pin slew_max }]
}

proc iterm_slew {iterm} {
    get_property [get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"] slew_max
}

proc resize {inst step} {
    global cts library
    set index [expr {[lsearch -exact $cts(leaf_masters) [[$inst getMaster] getName]] + $step}]
    if {$index < 0 || $index >= [llength $cts(leaf_masters)]} {
        return 0
    }
    $inst swapMaster [$library findMaster [lindex $cts(leaf_masters) $index]]
    return 1
}

# Each buffer grows one size at a time until the transition at its loads meets the limit.
proc size_for_slew {insts} {
    global cts
    for {set round 0} {$round < [llength $cts(leaf_masters)]} {incr round} {
        estimate_parasitics -placement
        set grown 0
        foreach inst $insts {
            if {[load_slew $inst] > $cts(leaf_slew) && [resize $inst 1]} {
                incr grown
            }
        }
        if {$grown == 0} break
    }
}

# The levels that grow would build for the items, counted without placing them.
proc levels_needed {items {capacity 0}} {
    global cts
    if {$capacity == 0} {
        set capacity $cts(fanout)
    }
    set heights [lmap item $items { lindex $item 3 }]
    set level 1
    set made 0
    while 1 {
        set here [expr {$made + [llength [lsearch -all -exact $heights $level]]}]
        if {$here + [llength [lsearch -all -exact $heights [expr {$level + 1}]]] <= $capacity} break
        set made [expr {int(ceil(double($here) / $cts(fanout)))}]
        incr level
    }
    expr {$level - 1}
}
