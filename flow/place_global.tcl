source flow/load.tcl
load_stage pdn
set_routing_layers -signal $routing(signal_layers)

# TIE CELLS
# Synthesis drives each constant through a buffer tree. The buffers are taken out, and every
# tie cell then drives at most eight loads that lie together: SRAM pins by their place along
# the macro, flop resets by their register's name.
set block [ord::get_db_block]
set library [lindex [[ord::get_db] getLibs] 0]
set ties [lmap inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set inst
}]
set buffers {}
foreach tie $ties {
    set queue [lmap iterm [$tie getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getNet }]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            set load [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend buffers [$load getName]
                lappend queue {*}[lmap out [$load getITerms] { if {![$out isOutputSignal]} continue; $out getNet }]
            }
        }
    }
}
if {[llength $buffers]} {
    remove_buffers {*}[get_cells $buffers]
}


# Regroups all loads of one tie master into groups of eight, in name order or by place, and
# puts each tie cell at the middle of its group once placed. Ports stay where they are.
proc share_ties {master_name order} {
    global block library floorplan scan
    set master [$library findMaster $master_name]
    set ties {}
    set loads {}
    foreach inst [$block getInsts] {
        if {[$inst getMaster] ne $master || [string match spare_* [$inst getName]]} continue
        lappend ties $inst
        set net [[lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getNet]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[[$load getMaster] isBlock]} {
                set box [$iterm getBBox]
                set x [expr {([$box xMin] + [$box xMax]) / 2}]
                set y [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                lassign [$load getLocation] x y
            }
            if {$order eq "name"} {
                set key [format "%s %012d" [$load getName] $x]
            } else {
                # Serpentine through bands of the scan band height
                set band [expr {int($y / ($scan(band) * 1000))}]
                set key [format "%06d %012d" $band [expr {$band % 2 ? 999999999 - $x : $x}]]
            }
            lappend loads [list $key $iterm $x $y]
        }
    }
    set loads [lsort -dictionary -index 0 $loads]

    # Groups of at most tie_loads loads in that order. Where a level sets a reach, a group also
    # ends before a load that lies farther than the reach from its first one, so that no tie
    # spans an empty stretch of a band.
    set size $floorplan(tie_loads)
    set reach [expr {$order eq "place" ? $floorplan(tie_reach) * 1000 : 0}]
    set groups {}
    set group {}
    foreach load $loads {
        if {[llength $group]} {
            lassign [lindex $group 0] -> -> first_x first_y
            lassign $load -> -> x y
            if {[llength $group] == $size || ($reach > 0 && abs($x - $first_x) + abs($y - $first_y) > $reach)} {
                lappend groups $group
                set group {}
            }
        }
        lappend group $load
    }
    if {[llength $group]} {
        lappend groups $group
    }
    set count [llength $groups]
    set output [[lindex [lmap iterm [[lindex $ties 0] getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0] getMTerm]
    for {set index 0} {$index < $count} {incr index} {
        if {$index < [llength $ties]} {
            set tie [lindex $ties $index]
            set net [[$tie findITerm [$output getName]] getNet]
        } else {
            set tie [odb::dbInst_create $block $master "tie_${master_name}_$index"]
            set net [odb::dbNet_create $block "tie_${master_name}_${index}_net"]
            [$tie findITerm [$output getName]] connect $net
        }
        set group [lindex $groups $index]
        set sum_x 0
        set sum_y 0
        foreach load $group {
            lassign $load key iterm x y
            if {[$iterm getNet] ne $net} {
                $iterm disconnect
                $iterm connect $net
            }
            incr sum_x $x
            incr sum_y $y
        }
        if {$order eq "place"} {
            $tie setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
            $tie setPlacementStatus PLACED
        }
    }
    foreach tie [lrange $ties $count end] {
        set net [[$tie findITerm [$output getName]] getNet]
        if {[llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
        }
    }
    return $count
}

set shared [lmap master {sg13g2_tiehi sg13g2_tielo} { share_ties $master name }]
global_connect
puts "Ties: [llength $buffers] constant buffers removed, [join $shared { and }] tie cells"

# CHANNEL MEMBERS
# A tap pair's channel takes its banks' wrappers, the pair's registers and the logic in front of
# the pair's sums: four multipliers and their adder. The coarse channel takes the coarse buffer,
# an input channel the wrappers of its two banks, the output corner the output stage. Cells that
# two channels share stay free.
source flow/units.tcl

# Registers on ring_clk, directly or behind a clock gate, with the gates and the ring's own logic
# in front of them
proc ring_domain {} {
    global block
    set ring_net [[$block findBTerm ring_clk] getNet]
    set clock_nets [list $ring_net]
    set members {}
    foreach iterm [$ring_net getITerms] {
        set inst [$iterm getInst]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            lappend clock_nets [[$inst findITerm GCLK] getNet]
            lappend members $inst
        }
    }
    set registers {}
    foreach net $clock_nets {
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$inst findITerm D] ne "NULL"} { lappend registers $inst }
        }
    }
    lappend members {*}$registers
    foreach inst [fan_in $registers] {
        if {[regexp {^u_ring} [plain_name $inst]]} { lappend members $inst }
    }
    return $members
}

set claims [dict create]
foreach group [$block getGroups] {
    set name [$group getName]
    if {[regexp {^channel_pair(\d+)$} $name -> pair]} {
        set members [with_prefix [list "u_engine.g_pair\[$pair\]." "u_engine.g_tap\[[expr {2 * $pair}]\]." \
            "u_engine.g_tap\[[expr {2 * $pair + 1}]\]."]]
        lappend members {*}[fan_in [with_prefix [list "u_engine.g_pair\[$pair\].sum_"]]]
    } elseif {[regexp {^channel_input(\d+)$} $name -> channel]} {
        set members [with_prefix [list "u_input.g_bank\[[expr {2 * $channel}]\]." "u_input.g_bank\[[expr {2 * $channel + 1}]\]."]]
    } elseif {$name eq "channel_coarse"} {
        set members [with_prefix {u_coarse.}]
    } elseif {$name eq "channel_adder"} {
        set members [with_prefix $floorplan(adder_units)]
    } elseif {$name eq "channel_output"} {
        set members [with_prefix {u_output.}]
    } elseif {$name eq "channel_ring"} {
        set members [ring_domain]
    } else {
        continue
    }
    foreach inst $members {
        if {[[$inst getMaster] isBlock]} continue
        dict lappend claims $inst $group
    }
}
set areas [dict create]
dict for {inst groups} $claims {
    set groups [lsort -unique $groups]
    if {[llength $groups] != 1} continue
    set group [lindex $groups 0]
    $group addInst $inst
    set master [$inst getMaster]
    dict incr areas [$group getName] [expr {[$master getWidth] * [$master getHeight]}]
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach group [$block getGroups] {
    set box [lindex [[$group getRegion] getBoundaries] 0]
    set area [expr {double([$box getDX]) * [$box getDY]}]
    set used [expr {[dict exists $areas [$group getName]] ? [dict get $areas [$group getName]] : 0}]
    puts [format "Region %-15s %5d cells, %6.0f um2, %4.1f%% of its area" [$group getName] \
        [llength [$group getInsts]] [expr {$used / $dbu / $dbu}] [expr {100.0 * $used / $area}]]
}

# SPARE CELLS
if {$spares(columns) > 0} {
    source flow/spares.tcl
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place(density)

# Ties now regroup by place, next to their loads, and repair keeps them as they are.
set shared [lmap master {sg13g2_tiehi sg13g2_tielo} { share_ties $master place }]
puts "Ties regrouped by place: [join $shared { and }]"
global_connect
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]] || [string match spare_* [$inst getName]]} continue
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { set_dont_touch [get_nets [[$iterm getNet] getName]] }
    }
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own beside its pin, so that the neighbours see
# one known cell at each pin.
buffer_ports -inputs -outputs

estimate_parasitics -placement
repair_design

# REPORTS
report_design_area
report_wns
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators

save_stage place_global
