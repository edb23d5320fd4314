source flow/load.tcl
load_stage place_global

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# CLOCK OF EACH FLOP
# A flop's clock is the port that its clock pin leads back to, through clock gates and buffers.
set roots [dict create]
proc clock_root {net} {
    global roots
    if {[dict exists $roots $net]} {
        return [dict get $roots $net]
    }
    set root ""
    if {[llength [$net getBTerms]]} {
        set root [[lindex [$net getBTerms] 0] getName]
    } else {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            set master [[$driver getMaster] getName]
            if {$master eq "sg13g2_slgcp_1"} {
                set root [clock_root [[$driver findITerm CLK] getNet]]
            } elseif {[string match sg13g2_buf_* $master]} {
                set root [clock_root [[$driver findITerm A] getNet]]
            } else {
                error "clock net [$net getName] is driven by $master"
            }
        }
    }
    dict set roots $net $root
    return $root
}

# Repair may have sized a scan flop up, so flops are found by their scan input.
set flops [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [clock_root [[$inst findITerm CLK] getNet]]
    lassign [$inst getLocation] x y
    dict lappend flops $clock [list $x $y $inst]
}
if {[lsort [dict keys $flops]] ne [lsort {clk ring_clk}]} {
    error "flops are clocked from [dict keys $flops], not from clk and ring_clk alone"
}

# CHAINS BY PLACE
# Chains 0 to 6 take the clk flops in horizontal strips of equal count, from south to north.
# Inside a strip a chain runs east and back west in bands, so that it starts and ends near its
# pins on the west edge. Chain 7 takes the ring_clk flops in the same way.
proc order_strip {members} {
    global scan dbu
    set members [lsort -integer -index 1 $members]
    set bottom [lindex $members 0 1]
    set top [lindex $members end 1]
    set bands [expr {max(2, 2 * round(($top - $bottom) / (2.0 * $scan(band) * $dbu)))}]
    set height [expr {max(1.0, double($top - $bottom + 1) / $bands)}]
    set keyed {}
    foreach member $members {
        lassign $member x y
        set band [expr {min($bands - 1, int(($y - $bottom) / $height))}]
        lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] [lindex $member 2]]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

set core_flops [lsort -integer -index 1 [dict get $flops clk]]
set core_chains [expr {$scan(chains) - 1}]
set chains [dict create]
set count [llength $core_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    dict set chains $chain [order_strip [lrange $core_flops $first $last]]
}
dict set chains $scan(ring_chain) [order_strip [dict get $flops ring_clk]]

# CHAIN ENDS
# A chain ends on a flop with a reset, so that scan_out is known from reset on outside shift, and
# never on the first stage of a synchronizer, whose output would then reach a port besides its
# second stage. The last such flop of the chain moves to its end.
proc has_reset {inst} {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
        return 0
    }
    foreach iterm [[$pin getNet] getITerms] {
        if {[$iterm isOutputSignal] && [string match sg13g2_tie* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

dict for {chain members} $chains {
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        set inst [lindex $members $index]
        if {[has_reset $inst] && ![regexp {stage_q\\?\[0\\?\]} [$inst getName]]} break
    }
    if {$index < 0} {
        error "chain $chain has no flop with a reset to end on"
    }
    dict set chains $chain [concat [lreplace $members $index $index] [list $inst]]
}

# STITCHING
proc output_net {inst} {
    global block
    set iterm [$inst findITerm Q]
    if {[$iterm getNet] eq "NULL"} {
        $iterm connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
    }
    return [$iterm getNet]
}

# Each scan port gets a buffer beside its pin, as the other ports got in global placement.
set library [lindex [[ord::get_db] getLibs] 0]
proc port_buffer {bterm name input} {
    global block library scan
    set inst [odb::dbInst_create $block [$library findMaster $scan(port_buffer)] $name]
    set output [odb::dbNet_create $block "${name}_net"]
    [$inst findITerm A] connect $input
    [$inst findITerm X] connect $output
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    return $output
}

dict for {chain members} $chains {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    if {[$scan_in getNet] eq "NULL"} {
        $scan_in connect [odb::dbNet_create $block "scan_in\[$chain\]"]
    }
    set previous [port_buffer $scan_in "scan_in_${chain}_buffer" [$scan_in getNet]]
    foreach inst $members {
        set data [$inst findITerm SCD]
        $data disconnect
        $data connect $previous
        set previous [output_net $inst]
    }
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch false
    }
    $scan_out disconnect
    $scan_out connect [port_buffer $scan_out "scan_out_${chain}_buffer" $previous]
    if {$old ne "NULL" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$old getITerms] 0] getInst]
        odb::dbNet_destroy $old
    } elseif {$old ne "NULL" && [$old getName] eq [$scan_out getName]} {
        # The port's old tie net still serves other tied pins. It keeps the port's name, which
        # a netlist would read as the port itself, shorting the chain's end to those pins.
        $old rename "tie_scan_out_$chain"
    }
}

# CHAIN REPORT
file mkdir $build/scan_stitch
set report [open $build/scan_stitch/chains.txt w]
puts $report "# chain clock length scan_in scan_out, then one flop a line in shift order"
dict for {chain members} $chains {
    set clock [expr {$chain == $scan(ring_chain) ? "ring_clk" : "clk"}]
    puts $report "chain $chain $clock [llength $members] scan_in\[$chain\] scan_out\[$chain\]"
    foreach inst $members {
        puts $report "  [$inst getName]"
    }
    puts [format "Chain %d on %s: %d flops" $chain $clock [llength $members]]
}
close $report

save_stage scan_stitch
