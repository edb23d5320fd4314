set ::clock_tree_built 1
source flow/load.tcl
load_stage route_detail
set_routing_layers -signal $routing(signal_layers) -clock $cts(tree_layers)
source flow/trees.tcl
set reports $build/clock_trim
file mkdir $reports

# CLOCK SINKS
# The clock's tree is walked from its port to every register and SRAM clock pin, and each sink
# keeps the tree cells above it, nearest first. Clock gates are nodes of the tree, not sinks.
proc sta_pin {iterm} {
    get_pins "[get_full_name [get_cells [[$iterm getInst] getName]]]/[[$iterm getMTerm] getName]"
}

set sinks {}
set registers {}
set sram_pins [dict create]
set wrapper_registers [dict create]
set above_sink [dict create]
proc walk {net chain} {
    global sinks registers sram_pins wrapper_registers above_sink cts
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[[$inst getMaster] isBlock]} {
            set pin [sta_pin $iterm]
            regexp {^(.*\.u_ram)\.} [get_full_name $pin] -> wrapper
            dict lappend sram_pins $wrapper $pin
            dict set above_sink $pin $chain
            lappend sinks $pin
        } elseif {[$inst findITerm X] ne "NULL"} {
            walk [[$inst findITerm X] getNet] [linsert $chain 0 $inst]
        } elseif {[[$inst getMaster] getName] eq $cts(clock_gate)} {
            walk [[$inst findITerm GCLK] getNet] [linsert $chain 0 $inst]
        } else {
            set pin [sta_pin $iterm]
            if {![get_property $pin is_register_clock]} continue
            if {[regexp {^(.*\.u_ram)\.} [get_full_name $pin] -> wrapper]} {
                dict lappend wrapper_registers $wrapper $pin
            }
            dict set above_sink $pin $chain
            lappend sinks $pin
            lappend registers $pin
        }
    }
}
walk [[$block findBTerm clk] getNet] {}
puts [format "Clock trim: %d sinks of clk, %d registers, %d SRAMs" [llength $sinks] [llength $registers] [dict size $sram_pins]]

# MEASURES
# Arrivals are the middle of the early and late rising edge, as the clock check takes them.
proc arrival {pin scene} {
    with_output_to_variable text { report_arrival -scene $scene -digits 4 $pin }
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clk arrival at [get_full_name $pin] at the $scene corner"
    }
    expr {($early + $late) / 2}
}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

proc sram_master {wrapper} {
    get_property [get_property [lindex [dict get $::sram_pins $wrapper] 0] instance] ref_name
}

# Returns a dict: arrivals by pin, the all-sink and register skew, the clock's register mean, each
# SRAM's lead and slowest pin transition, and the distance of the leads outside their windows.
proc measure {scene} {
    global sinks registers sram_pins wrapper_registers clock_trim
    set arrivals [dict create]
    foreach pin $sinks {
        dict set arrivals $pin [arrival $pin $scene]
    }
    set all [dict values $arrivals]
    set register_times [lmap pin $registers { dict get $arrivals $pin }]
    set leads [dict create]
    set slews [dict create]
    set miss 0.0
    set off_centre 0.0
    dict for {wrapper pins} $sram_pins {
        set lead [expr {[mean [lmap pin [dict get $wrapper_registers $wrapper] { dict get $arrivals $pin }]] - \
            [mean [lmap pin $pins { dict get $arrivals $pin }]]}]
        dict set leads $wrapper $lead
        dict set slews $wrapper [tcl::mathfunc::max {*}[lmap pin $pins { get_property $pin slew_max }]]
        lassign [dict get $clock_trim(sram_window) [sram_master $wrapper]] least most
        set miss [expr {$miss + max(0.0, $least - $lead) + max(0.0, $lead - $most)}]
        set off_centre [expr {$off_centre + abs($lead - ($least + $most) / 2)}]
    }
    set sorted [lsort -real $all]
    set tail [expr {min(40, [llength $sorted] / 4)}]
    set ends [expr {[mean [lrange $sorted end-[expr {$tail - 1}] end]] - [mean [lrange $sorted 0 $tail-1]]}]
    dict create arrivals $arrivals skew [expr {[lindex $sorted end] - [lindex $sorted 0]}] \
        register_skew [expr {[tcl::mathfunc::max {*}$register_times] - [tcl::mathfunc::min {*}$register_times]}] \
        mean [mean $register_times] leads $leads slews $slews miss $miss off_centre $off_centre ends $ends
}

# Leads outside their windows weigh most, then the all-sink skew, then the distance of the leads
# from the middle of their windows, which leaves room for what routing moves, and the spread of
# the latest and earliest sinks, so that a group that shares an end with others still counts.
proc cost {state} {
    expr {5.0 * [dict get $state miss] + 0.5 * [dict get $state off_centre] + [dict get $state skew] + \
        0.25 * [dict get $state ends]}
}

proc lead_range {state master} {
    set leads [dict values [dict filter [dict get $state leads] script {wrapper lead} {
        expr {[sram_master $wrapper] eq $master}
    }]]
    format "%.3f to %.3f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]
}

proc report_state {label state fast} {
    global design
    set masters [lsort -unique [lmap wrapper [dict keys [dict get $state leads]] { sram_master $wrapper }]]
    set text [format "%s: skew at slow %.3f ns (registers %.3f), at fast %.3f ns (registers %.3f), mean %.3f ns" $label \
        [dict get $state skew] [dict get $state register_skew] [dict get $fast skew] [dict get $fast register_skew] \
        [dict get $state mean]]
    foreach master $masters {
        regexp {_(\d+x\d+)_} $master -> size
        append text ", $size leads [lead_range $state $master] ns"
    }
    puts "$text, SRAM pin transition at most [format %.3f [tcl::mathfunc::max {*}[dict values [dict get $state slews]]]] ns"
}

# Passes where every lead is inside its window and both corners' skew are within their aims.
proc settled {state fast} {
    global clock_trim
    expr {[dict get $state miss] == 0.0 && [dict get $state skew] <= $clock_trim(skew) && \
        [dict get $fast skew] <= $clock_trim(fast_skew)}
}

# LIMITS
# A resize stands only where every register clock pin on the nets that it changes keeps its
# transition within the routed limit, and every SRAM clock pin within the SRAM limit, or, where
# the tree left that pin above the limit, no slower than it was.
proc net_slew {net} {
    tcl::mathfunc::max 0 {*}[lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        get_property [sta_pin $iterm] slew_max
    }]
}

proc within_limits {inst state before} {
    global clock_trim cts
    set input [$inst findITerm [expr {[$inst findITerm A] ne "NULL" ? "A" : "CLK"}]]
    foreach net [list [$input getNet] [[$inst findITerm X] getNet]] {
        if {[net_slew $net] > $clock_trim(slew)} {
            return 0
        }
    }
    dict for {wrapper slew} [dict get $state slews] {
        if {$slew > max($clock_trim(sram_slew), [dict get $before slews $wrapper])} {
            return 0
        }
    }
    return 1
}

# CANDIDATES
# The cells that a resize may change: leaf buffers, buffers beside or below a clock gate, and
# an SRAM's own buffer and driver. The gates keep their cells, and the H-tree its own unless
# clock_trim(branches) is set.
proc resizable {inst} {
    global cts
    expr {[lsearch -exact $cts(leaf_masters) [[$inst getMaster] getName]] >= 0 && \
        [regexp {^clk_(leaf|gate|sram)_} [$inst getName]]}
}

# The H-tree's buffers above a sink, nearest first. With clock_trim(branches) set they may shrink,
# which delays a whole region, leads kept, where a half or a branch of the tree is lighter than
# its twin and arrives early.
proc branches_above {pin} {
    lmap inst [dict get $::above_sink $pin] {
        if {![regexp {^clk_h[0-9]} [$inst getName]]} continue
        set inst
    }
}

# Up to three levels of tree cells above a sink, nearest first.
proc cells_above {pin} {
    set found {}
    foreach inst [lrange [dict get $::above_sink $pin] 0 2] {
        if {[resizable $inst]} { lappend found $inst }
    }
    return $found
}

# The groups of cells to try, in order: the cells above each SRAM whose lead is off the middle
# of its window, with the buffers of its wrapper's registers where the lead is outside it, then
# the H-tree's buffers above the earliest sinks, then the cells above the latest and the earliest
# sinks, a few sinks deep at each end. The wrapper's and the H-tree's cells take part only where
# the level's settings allow it. An SRAM's cells are also tried in pairs, since one size of one
# cell moved a lead by up to 0.05 ns, as much as the window.
proc candidates {state} {
    global sram_pins clock_trim
    set found {}
    dict for {wrapper lead} [dict get $state leads] {
        lassign [dict get $clock_trim(sram_window) [sram_master $wrapper]] least most
        if {abs($lead - ($least + $most) / 2) <= $clock_trim(centring)} continue
        lappend found [list pairs [cells_above [lindex [dict get $sram_pins $wrapper] 0]]]
        # A lead is also moved by the wrapper's registers, whose buffers are tried where the lead
        # is outside its window and the level allows it, up to clock_trim(wrapper_cells) levels up.
        if {!$clock_trim(wrapper_cells) || ($lead >= $least && $lead <= $most)} continue
        # Nearest level first, so that a round's limit of groups never leaves the cells right above
        # the registers untried for those further up.
        set leaves {}
        for {set level 0} {$level < $clock_trim(wrapper_cells)} {incr level} {
            foreach pin [dict get $::wrapper_registers $wrapper] {
                set inst [lindex [dict get $::above_sink $pin] $level]
                if {$inst ne "" && [resizable $inst] && $inst ni $leaves} { lappend leaves $inst }
            }
        }
        foreach inst $leaves {
            lappend found [list single [list $inst]]
        }
    }
    set sorted [lsort -real -stride 2 -index 1 [dict get $state arrivals]]
    set pins [lmap {pin time} $sorted { set pin }]
    if {$clock_trim(branches)} {
        foreach pin [lrange $pins 0 $clock_trim(ends)] {
            foreach inst [branches_above $pin] {
                lappend found [list single [list $inst]]
            }
        }
    }
    foreach pin [concat [lreverse [lrange $pins end-$clock_trim(ends) end]] [lrange $pins 0 $clock_trim(ends)]] {
        foreach inst [cells_above $pin] {
            lappend found [list single [list $inst]]
        }
    }
    set unique {}
    foreach group $found {
        if {$group ni $unique} { lappend unique $group }
    }
    return $unique
}

# The master one size away, or nothing at either end of the list. An SRAM's own buffer stays
# at least as strong as in release 1.0.
proc next_master {inst step} {
    global cts clock_trim
    set index [expr {[lsearch -exact $cts(leaf_masters) [[$inst getMaster] getName]] + $step}]
    if {$index < 0 || $index >= [llength $cts(leaf_masters)]} {
        return ""
    }
    if {[regexp {^clk_sram_.*_u_macro$} [$inst getName]] && \
            $index < [lsearch -exact $cts(leaf_masters) $cts(sram_buffer_least)]} {
        return ""
    }
    if {[regexp {^clk_h[0-9]} [$inst getName]] && \
            $index < [lsearch -exact $cts(leaf_masters) $clock_trim(branch_least)]} {
        return ""
    }
    lindex $cts(leaf_masters) $index
}

# Each move is a list of cells and their new masters: one cell a size up or down, and for pairs
# two cells a size each way.
proc group_moves {kind insts} {
    set moves {}
    foreach inst $insts {
        foreach step {1 -1} {
            set master [next_master $inst $step]
            if {$master ne ""} { lappend moves [list $inst $master] }
        }
    }
    if {$kind eq "pairs"} {
        foreach first $insts {
            foreach second $insts {
                if {[lsearch -exact $insts $second] <= [lsearch -exact $insts $first]} continue
                foreach {step_1 step_2} {1 1 1 -1 -1 1 -1 -1} {
                    set master_1 [next_master $first $step_1]
                    set master_2 [next_master $second $step_2]
                    if {$master_1 ne "" && $master_2 ne ""} {
                        lappend moves [list $first $master_1 $second $master_2]
                    }
                }
            }
        }
    }
    return $moves
}

proc apply_move {move} {
    global library
    set undo {}
    foreach {inst master} $move {
        lappend undo $inst [[$inst getMaster] getName]
        $inst swapMaster [$library findMaster $master]
    }
    return $undo
}

proc move_text {move} {
    join [lmap {inst master} $move { format "%s to %s" [$inst getName] $master }] ", "
}

# PLACEMENT AND ROUTING
# Only the resized cells may move. Their nets are drawn afresh, the rest keep their wires.
proc reroute {kept report} {
    global block reports routing
    set placed [dict create]
    foreach inst [$block getInsts] {
        dict set placed $inst [$inst getPlacementStatus]
        $inst setPlacementStatus [expr {$inst in $kept ? "PLACED" : "LOCKED"}]
    }
    detailed_placement
    dict for {inst status} $placed {
        $inst setPlacementStatus $status
    }
    set touched {}
    foreach inst $kept {
        foreach iterm [$inst getITerms] {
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
    global_route -end_incremental
    detailed_route -output_drc $report -droute_end_iter $routing(iterations) -verbose 1
    global_connect
    read_extracted $reports
    global_route -start_incremental
}

# ROUNDS
# Each round tries resizes one size at a time on the present extracted parasitics, which a
# resize keeps on the cell's nets, and keeps the best move of each group where it lowers the
# cost by the trim gain, then legalizes the changed cells with all
# others locked, routes the touched nets again, extracts and measures. No cell is added or
# removed, and no sink changes level.
unset_case_analysis [get_ports scan_en]
read_extracted $reports
puts "Before trim:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set resized [dict create]
set undo_round {}
set largest_move {}
set refused {}
global_route -start_incremental
for {set round 0} {1} {incr round} {
    set state [measure slow]
    set fast [measure fast]
    report_state "Clock trim round $round" $state $fast

    # Routing can leave a round worse than the estimate that chose its moves. Such a round is
    # undone, so that the trim never ends on a state worse than one that it has measured, and the
    # move of the round that the estimate valued most, which routing moves most, is not tried
    # again. Later rounds then look for another way from the state before.
    if {$round > 0 && [cost $state] > $last_cost + $clock_trim(gain)} {
        puts "Clock trim round $round: routing left the cells of the round before worse off, undone"
        foreach {inst master} $largest_move {
            lappend refused [list $inst $master]
        }
        apply_move $undo_round
        reroute [dict keys $undo_round] $reports/drc_undo_$round.rpt
        set state [measure slow]
        set fast [measure fast]
        report_state "Clock trim round $round undone" $state $fast
        if {[settled $state $fast] || $round == $clock_trim(rounds)} break
    } else {
        if {[settled $state $fast] || $round == $clock_trim(rounds)} break
        # A lead that routing took outside its window keeps the trim going to the last round.
        if {$round > 0 && [dict get $state miss] == 0.0 && [cost $state] >= $last_cost - $clock_trim(gain)} {
            puts "Clock trim round $round: no gain over the round before, stopped"
            break
        }
    }
    set last_cost [cost $state]

    set kept {}
    set tried {}
    set undo_round {}
    set largest_move {}
    set largest_drop 0.0
    for {set trial 0} {$trial < $clock_trim(trials)} {incr trial} {
        set choice ""
        foreach group [candidates $state] {
            if {$group ni $tried} {
                set choice $group
                break
            }
        }
        if {$choice eq ""} break
        lappend tried $choice
        set before [cost $state]
        set best {}
        foreach move [group_moves {*}$choice] {
            set again 0
            foreach {inst master} $move {
                if {[list $inst $master] in $refused} { set again 1 }
            }
            if {$again} continue
            set undo [apply_move $move]
            set trial_state [measure slow]
            set limits 1
            foreach {inst master} $move {
                if {![within_limits $inst $trial_state $state]} { set limits 0 }
            }
            if {$limits && [cost $trial_state] < $before - $clock_trim(gain) && \
                ($best eq "" || [cost $trial_state] < [cost [lindex $best 1]])} {
                set best [list $move $trial_state]
            }
            apply_move $undo
        }
        if {$best eq ""} continue
        lassign $best move after
        foreach {inst master} $move {
            if {![dict exists $resized $inst]} {
                dict set resized $inst [[$inst getMaster] getName]
            }
            if {![dict exists $undo_round $inst]} {
                dict set undo_round $inst [[$inst getMaster] getName]
            }
            if {$inst ni $kept} { lappend kept $inst }
        }
        apply_move $move
        if {$before - [cost $after] > $largest_drop} {
            set largest_drop [expr {$before - [cost $after]}]
            set largest_move $move
        }
        puts [format "Clock trim %s: skew at slow %.3f to %.3f ns, leads outside their windows %.3f to %.3f ns, cost %.3f to %.3f" \
            [move_text $move] [dict get $state skew] [dict get $after skew] [dict get $state miss] [dict get $after miss] \
            $before [cost $after]]
        set state $after
    }
    puts [format "Clock trim round %d: %d groups tried, %d cells changed" $round [llength $tried] [llength $kept]]
    if {[llength $kept] == 0} break

    reroute $kept $reports/drc_$round.rpt
}
global_route -end_incremental
check_placement
check_antennas -report_file $reports/antennas.txt

# REPORTS
puts "After trim:"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
set changes {}
dict for {inst master} $resized {
    if {$master eq [[$inst getMaster] getName]} continue
    lappend changes [format "%s %s to %s" [$inst getName] $master [[$inst getMaster] getName]]
}
set changes [lsort $changes]
puts "Clock trim: [llength $changes] cells resized, none added or removed"
foreach change $changes {
    puts "Clock trim resized $change"
}
dict for {wrapper lead} [dict get $state leads] {
    puts [format "Clock trim SRAM %s: lead %.3f ns, pin transition %.3f ns" $wrapper $lead [dict get $state slews $wrapper]]
}

save_stage clock_trim
