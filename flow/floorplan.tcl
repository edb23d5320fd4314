source flow/load.tcl
source flow/units.tcl
load_stage synth

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set library [lindex [[ord::get_db] getLibs] 0]

# KEPT NETS
# The nets that a later metal-only change taps keep their drivers through layout too. Setup
# repair otherwise rebuilds the cone behind them: it merged the driver of u_input.bin_enabled
# with the inverter after it, and no net carried the value any more. The nets themselves stay
# free, so that repair can still buffer them.
if {[info exists ::env(SYNTH_KEEP_NETS)]} {
    foreach name $::env(SYNTH_KEEP_NETS) {
        set net [$block findNet [string map {/ .} $name]]
        if {$net eq "NULL"} {
            error "kept net $name is not in the netlist"
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set_dont_touch [get_cells [[$iterm getInst] getName]]
            }
        }
    }
}

proc master_area {name} {
    global library dbu
    set master [$library findMaster $name]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

proc microns {value} {
    global dbu
    expr {double($value) / $dbu}
}

proc to_dbu {value} {
    global dbu
    expr {round($value * $dbu)}
}

# SYNTHESIZED NETLIST
# Constants reach their loads through buffer trees that synthesis built for the fanout limit.
# Layout takes these buffers out and shares tie cells instead, so they are not counted.
set constant_nets {}
set constant_buffers {}
set tied_pins 0
foreach inst [$block getInsts] {
    if {![string match sg13g2_tie* [[$inst getMaster] getName]]} continue
    set queue [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; $iterm getNet }]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        lappend constant_nets $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set load [$iterm getInst]
            if {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
                lappend constant_buffers $load
                lappend queue {*}[lmap out [$load getITerms] { if {![$out isOutputSignal]} continue; $out getNet }]
            } else {
                incr tied_pins
            }
        }
    }
}

set macro_area 0.0
set logic_area 0.0
set scan_growth 0.0
set flops 0
set gates 0
set reset_loads 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {$inst in $constant_buffers} continue
    set logic_area [expr {$logic_area + $area}]
    set name [$master getName]
    if {[dict exists $scan(twins) $name]} {
        incr flops
        set scan_growth [expr {$scan_growth + [master_area [dict get $scan(twins) $name]] - $area}]
        if {[[$inst findITerm RESET_B] getNet] ni $constant_nets} { incr reset_loads }
    } elseif {$name eq "sg13g2_slgcp_1"} {
        incr gates
    }
}
if {$flops == 0} {
    error "no flip-flop of the scan twin list in the netlist"
}

set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
set sram_inputs 0
foreach inst $macros {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isInputSignal] || $net eq "NULL" || $net in $constant_nets} continue
        if {[string match *_CLK [[$iterm getMTerm] getName]]} continue
        incr sram_inputs
    }
}

# PLACEMENT ALLOWANCE
# Scan flops replace the plain ones, ties are shared by eight loads, each SRAM input driven by
# logic gets two hold cells, and the clock, scan_en and reset trees are built of buffers with a
# fanout of eight. Repair adds a share of the logic on top.
set clock_sinks [expr {$flops + $gates + 2 * [llength $macros]}]
set tree_loads [expr {$clock_sinks + $flops + $gates + $reset_loads}]
set fanout $floorplan(tree_fanout)
set allowance [dict create \
    scan $scan_growth \
    ties [expr {ceil(double($tied_pins) / $floorplan(tie_loads)) * [master_area $floorplan(tie_master)]}] \
    hold [expr {$sram_inputs * $floorplan(hold_cells_per_sram_input) * [master_area $floorplan(hold_master)]}] \
    trees [expr {ceil(double($tree_loads) / ($fanout - 1)) * [master_area $floorplan(tree_master)]}] \
    repair [expr {$floorplan(repair_share) * $logic_area}]]
set added [tcl::mathop::+ {*}[dict values $allowance]]
set cell_area [expr {$logic_area + $added}]

puts [format "Synthesized cells %.0f um2 (%d flops, %d clock gates), macros %.0f um2" $logic_area $flops $gates $macro_area]
puts [format "Loads: %d tied pins, %d SRAM inputs from logic, %d reset pins, %d clock sinks" \
    $tied_pins $sram_inputs $reset_loads $clock_sinks]
dict for {item area} $allowance {
    puts [format "Allowance %-7s %9.0f um2" $item $area]
}
puts [format "Cells with the allowance %.0f um2, %.1f%% over synthesis" $cell_area [expr {100.0 * $added / $logic_area}]]

# CORE AND DIE
# The die is a 2:1 rectangle, and its core holds cells and macros at the target utilization.
set site [$library findSite $design(site)]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set margin_x [expr {ceil($floorplan(core_margin) / $site_width) * $site_width}]
set margin_y [expr {ceil($floorplan(core_margin) / $row_height) * $row_height}]
if {[llength $floorplan(core_size)] == 2} {
    lassign $floorplan(core_size) core_width core_height
} else {
    set core_area [expr {($cell_area + $macro_area) / $floorplan(utilization)}]
    # (ratio * h - 2 * margin_x) * (h - 2 * margin_y) = core area, for the die height h
    set ratio $floorplan(aspect)
    set b [expr {2 * $ratio * $margin_y + 2 * $margin_x}]
    set c [expr {4 * $margin_x * $margin_y - $core_area}]
    set die_height [expr {($b + sqrt($b * $b - 4 * $ratio * $c)) / (2 * $ratio)}]
    set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
    set core_width [expr {floor(($ratio * ($core_height + 2 * $margin_y) - 2 * $margin_x) / $site_width) * $site_width}]
}
set die_height [expr {$core_height + 2 * $margin_y}]
set die_width [expr {$floorplan(aspect) * $die_height}]
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um, utilization %.1f%% planned" \
    $die_width $die_height $core_width $core_height [expr {100 * $utilization}]]

initialize_floorplan -site $design(site) \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

# TRACKS
foreach layer $tracks(layers) {
    make_tracks $layer -x_pitch $tracks(x_pitch) -y_pitch $tracks(y_pitch) -x_offset 0 -y_offset 0
}
make_tracks TopMetal1

# MACROS
# Each SRAM has its pins on its lower long edge at N. Pairs face one channel: the bank at N
# stands above it, the bank at FS below it. Columns fill from the north edge down.
set input_banks {}
set tap_banks {}
set coarse_banks {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[regexp {^u_input\.g_bank\\?\[(\d+)\\?\]\.} $name -> index]} {
        lappend input_banks [list $index $inst]
    } elseif {[regexp {^u_engine\.g_tap\\?\[(\d+)\\?\]\.} $name -> index] && [string match *_256x32_* $master]} {
        lappend tap_banks [list $index $inst]
    } elseif {[regexp {^u_coarse\.g_bank\\?\[(\d+)\\?\]\.} $name -> index]} {
        lappend coarse_banks [list $index $inst]
    } elseif {[regexp {^u_coarse\.} $name]} {
        lappend coarse_banks [list 0 $inst]
    } else {
        error "macro $name ($master) has no place in the floorplan"
    }
}
set input_banks [lmap item [lsort -integer -index 0 $input_banks] { lindex $item 1 }]
set tap_banks [lmap item [lsort -integer -index 0 $tap_banks] { lindex $item 1 }]
set coarse_banks [lmap item [lsort -integer -index 0 $coarse_banks] { lindex $item 1 }]
set coarse_bank [lindex $coarse_banks 0]
if {$floorplan(arrangement) eq "pair_columns"} {
    if {[llength $input_banks] != 8 || [llength $coarse_banks] != 2 || [llength $tap_banks] != 6} {
        error "pair columns take 8 input banks, 2 coarse banks and 6 tap banks"
    }
} elseif {[llength $input_banks] != 4 || [llength $coarse_banks] != 1 || [llength $tap_banks] < 6 || [llength $tap_banks] > 10} {
    error "expected 4 input banks, 1 coarse buffer and 6 to 10 tap banks"
}

set halo $floorplan(halo)
set wide_width [microns [[$coarse_bank getMaster] getWidth]]
set wide_height [microns [[$coarse_bank getMaster] getHeight]]
set tap_width [microns [[[lindex $tap_banks 0] getMaster] getWidth]]
set tap_height [microns [[[lindex $tap_banks 0] getMaster] getHeight]]

set placed {}
set channels {}
proc place_bank {inst x y orientation} {
    global margin_x margin_y placed
    place_macro -macro_name [$inst getName] -location [list [expr {$margin_x + $x}] [expr {$margin_y + $y}]] \
        -orientation $orientation
    $inst setPlacementStatus FIRM
    lappend placed $inst
}

# A column: banks at N and FS around their named channel, pairs back to back. Returns the
# lowest edge.
proc place_column {banks names x width height channel} {
    global halo floorplan core_height channels
    set top [expr {$core_height - $halo}]
    if {[llength $channel] == 1} {
        set channel [lrepeat [llength $banks] $channel]
    }
    foreach pair $banks name $names channel $channel {
        lassign $pair upper lower
        place_bank $upper $x [expr {$top - $height}] R0
        set channel_top [expr {$top - $height - $halo}]
        set channel_bottom [expr {$channel_top - $channel}]
        lappend channels [list $name $x [expr {$x + $width}] $channel_bottom $channel_top]
        if {$lower eq ""} {
            set top [expr {$channel_bottom - $floorplan(pair_gap)}]
            continue
        }
        set lower_top [expr {$channel_bottom - $halo}]
        place_bank $lower $x [expr {$lower_top - $height}] MX
        set top [expr {$lower_top - $height - $floorplan(pair_gap)}]
    }
    return [expr {$top + $floorplan(pair_gap)}]
}

if {$floorplan(arrangement) eq "pair_columns"} {
    # PAIR COLUMNS
    # Three columns of pairs: input banks 0 to 5 west; input banks 6 and 7, taps 0 and 1 and the coarse
    # pair in the middle; taps 2 to 5 east. The space between the west and middle columns holds the
    # IDFT, the scheduler and the input select, where the read selects of all ten banks meet, and the
    # space between the middle and east columns the final adder. The IDFT channel is as wide as its
    # cells need over the core's height at the placement density, with the same allowance as the
    # core, and the final-adder channel takes the rest, where the tap channels open.
    proc unit_area {prefixes} {
        set cells [with_prefix $prefixes]
        set registers [lmap inst $cells { if {[$inst findITerm D] eq "NULL"} continue; set inst }]
        set area 0.0
        foreach inst [concat $cells [fan_in $registers]] {
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
        return $area
    }

    set bank_width [microns [[$coarse_bank getMaster] getWidth]]
    set bank_height [microns [[$coarse_bank getMaster] getHeight]]
    set west_x $halo
    set east_x [expr {$core_width - $floorplan(east_clearance) - $bank_width}]
    set free_width [expr {$east_x - $west_x - 2 * $bank_width - 4 * $halo}]
    set idft_area [unit_area $floorplan(idft_units)]
    set adder_area [unit_area $floorplan(adder_units)]
    if {$free_width < 0 || $idft_area <= 0 || $adder_area <= 0} {
        error "core too narrow for three macro columns, or no cells found for the middle channels"
    }
    set idft_width [expr {$idft_area * $cell_area / $logic_area / ($core_height * $place(density))}]
    if {$idft_width > $free_width - $adder_area / ($core_height * $place(density))} {
        error [format "the IDFT channel needs %.1f um of the %.1f um between the columns" $idft_width $free_width]
    }
    set middle_x [expr {$west_x + $bank_width + 2 * $halo + $idft_width}]
    puts [format "IDFT channel %.1f um wide for %.0f um2, final-adder channel %.1f um wide for %.0f um2" \
        $idft_width $idft_area [expr {$free_width - $idft_width}] $adder_area]

    set input_channel $floorplan(input_channel)
    set tap_channel $floorplan(tap_channel)
    set input_bottom [place_column [list [lrange $input_banks 0 1] [lrange $input_banks 2 3] [lrange $input_banks 4 5]] \
        {input0 input1 input2} $west_x $bank_width $bank_height $input_channel]
    set middle_bottom [place_column [list [lrange $input_banks 6 7] [lrange $tap_banks 0 1] $coarse_banks] \
        {input3 pair0 coarse} $middle_x $bank_width $bank_height \
        [list $input_channel $tap_channel $floorplan(coarse_channel)]]
    set east_bottom [place_column [list [lrange $tap_banks 2 3] [lrange $tap_banks 4 5]] {pair1 pair2} \
        $east_x $bank_width $bank_height $tap_channel]
    set columns [list input $input_bottom middle $middle_bottom "east tap" $east_bottom]

    # The final adder's channel, between the middle and east columns, is a region of its own, so
    # that the tap channels beside it do not draw its registers in.
    lappend channels [list adder [expr {$middle_x + $bank_width + $halo}] [expr {$east_x - $halo}] \
        $halo [expr {$core_height - $halo}]]
} else {
    # Tap pairs: the west column takes half of the pairs, rounded down, and the east column the rest
    # with a lone bank at its end.
    set pairs {}
    for {set index 0} {$index < [llength $tap_banks]} {incr index 2} {
        lappend pairs [lrange $tap_banks $index [expr {$index + 1}]]
    }
    set west_pairs [expr {[llength $pairs] / 2}]

    # Columns from west to east, in core coordinates
    set input_x $halo
    set east_x [expr {$core_width - $floorplan(east_clearance) - $tap_width}]
    set free_width [expr {$east_x - $input_x - $wide_width - $tap_width - 4 * $halo}]
    if {$free_width < 0} {
        error "core too narrow for three macro columns"
    }
    set idft_width [expr {(1 - $floorplan(adder_share)) * $free_width}]
    set west_x [expr {$input_x + $wide_width + 2 * $halo + $idft_width}]
    puts [format "IDFT channel %.1f um, final-adder channel %.1f um wide" $idft_width [expr {$free_width - $idft_width}]]

    set pair_names [lmap index [lsearch -all $pairs *] { set index "pair$index" }]
    set input_bottom [place_column [list [lrange $input_banks 0 1] [lrange $input_banks 2 3]] {input0 input1} \
        $input_x $wide_width $wide_height $floorplan(input_channel)]
    set west_bottom [place_column [lrange $pairs 0 [expr {$west_pairs - 1}]] [lrange $pair_names 0 [expr {$west_pairs - 1}]] \
        $west_x $tap_width $tap_height $floorplan(tap_channel)]
    set east_bottom [place_column [lrange $pairs $west_pairs end] [lrange $pair_names $west_pairs end] \
        $east_x $tap_width $tap_height $floorplan(tap_channel)]

    # The coarse buffer faces up into its own channel under the west tap column.
    set coarse_top [expr {$west_bottom - 2 * $halo - $floorplan(coarse_channel)}]
    place_bank $coarse_bank $west_x [expr {$coarse_top - $wide_height}] MX
    lappend channels [list coarse $west_x [expr {$west_x + $wide_width}] [expr {$coarse_top + $halo}] [expr {$west_bottom - $halo}]]
    set west_bottom [expr {$coarse_top - $wide_height}]
    set columns [list input $input_bottom "west tap" $west_bottom "east tap" $east_bottom]
}

# The output stage takes the south-east corner under the east tap column, near the DAC bus on
# the south edge and the ECO's pin window on the east edge.
lappend channels [list output $east_x [expr {$east_x + $tap_width}] $halo [expr {$east_bottom - 2 * $halo}]]

# The ring's own clock domain takes the south-west corner under the input column, next to the
# ring pins, so that ring_clk needs only a small tree there.
lappend channels [list ring 0 $floorplan(ring_width) 0 [expr {$input_bottom - 2 * $halo}]]

foreach {column bottom} $columns {
    if {$bottom < 2 * $halo} {
        error "the $column column does not fit the core height"
    }
    puts [format "%s column ends %.1f um above the core's south edge" $column $bottom]
}

# HALOS AND CHANNEL MOUTHS
# Rows stop a halo short of each macro, and the halo is also kept as a placement blockage. A
# channel's open ends get partial blockages, so that routes into the channel find room.
# Nothing enters the ECO window.
cut_rows -halo_width_x $halo -halo_width_y $halo
set window_x [expr {$die_width - $floorplan(eco_window_depth)}]
set window_y [expr {$die_height / 2}]

# The row pieces between the east tap column and the core's east edge are removed. The nearest
# supply straps stand west of the column, so these pieces would need straps of their own, and
# those would stand in the ECO window.
set strip_x [to_dbu [expr {$margin_x + $east_x + $tap_width + $halo}]]
set strip_y [to_dbu [expr {$margin_y + $east_bottom - $halo}]]
set removed 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMin] >= $strip_x && [$box yMax] > $strip_y} {
        odb::dbRow_destroy $row
        incr removed
    }
}
puts "Rows: $removed pieces east of the east tap column removed"
proc add_blockage {x1 y1 x2 y2 {density 0}} {
    global block window_x window_y
    if {$x2 > $window_x && $y1 < $window_y} {
        set x2 $window_x
    }
    if {$x2 <= $x1 || $y2 <= $y1} return
    set blockage [odb::dbBlockage_create $block [to_dbu $x1] [to_dbu $y1] [to_dbu $x2] [to_dbu $y2]]
    if {$density > 0} {
        $blockage setMaxDensity $density
    }
}

foreach inst $placed {
    set box [$inst getBBox]
    add_blockage [expr {[microns [$box xMin]] - $halo}] [expr {[microns [$box yMin]] - $halo}] \
        [expr {[microns [$box xMax]] + $halo}] [expr {[microns [$box yMax]] + $halo}]
}
set depth $floorplan(mouth_depth)
foreach channel $channels {
    lassign $channel name x1 x2 y1 y2
    if {$name in {output ring adder}} continue
    set x1 [expr {$margin_x + $x1}]
    set x2 [expr {$margin_x + $x2}]
    set y1 [expr {$margin_y + $y1}]
    set y2 [expr {$margin_y + $y2}]
    if {$x1 - $halo > $margin_x + $depth} {
        add_blockage [expr {$x1 - $halo - $depth}] $y1 [expr {$x1 - $halo}] $y2 $floorplan(mouth_density)
    }
    add_blockage [expr {$x2 + $halo}] $y1 [expr {$x2 + $halo + $depth}] $y2 $floorplan(mouth_density)
}

# CHANNEL REGIONS
# Each channel, and the output corner, is a region for the logic that serves it. Global
# placement fills the regions with the cells that it finds for them.
foreach channel $channels {
    lassign $channel name x1 x2 y1 y2
    set region [odb::dbRegion_create $block "channel_$name"]
    odb::dbBox_create $region [to_dbu [expr {$margin_x + $x1}]] [to_dbu [expr {$margin_y + $y1}]] \
        [to_dbu [expr {$margin_x + $x2}]] [to_dbu [expr {$margin_y + $y2}]]
    $region setRegionType INCLUSIVE
    odb::dbGroup_create $region "channel_$name"
}

# PINS
# The pin-order file gives every port its edge and place; a port that it leaves out is an error.
set order [open $pins(order_file)]
set listed {}
while {[gets $order line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} continue
    set ports [lassign $line edge start pitch]
    set names {}
    foreach port $ports {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $port -> bus first last]} {
            set step [expr {$last >= $first ? 1 : -1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                lappend names "$bus\[$bit\]"
            }
        } else {
            lappend names $port
        }
    }
    foreach name $names {
        if {$edge eq "south"} {
            set location [list [expr {round($start * $die_width / $tracks(x_pitch)) * $tracks(x_pitch)}] 0]
            set layer $pins(vertical_layer)
        } elseif {$edge eq "west"} {
            set location [list 0 [expr {round($start * $die_height / $tracks(y_pitch)) * $tracks(y_pitch)}]]
            set layer $pins(horizontal_layer)
        } else {
            error "pins go on the south and west edges only: $line"
        }
        if {[$block findBTerm $name] eq "NULL" || $name in $listed} {
            error "pin order names $name, which is no port or is named twice"
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        lappend listed $name
        set start [expr {$start + $pitch / ($edge eq "south" ? $die_width : $die_height)}]
    }
}
close $order
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $listed} {
        error "port [$bterm getName] is missing from the pin order"
    }
}

# RECORD
file mkdir $build/floorplan
set record [open $build/floorplan/floorplan.txt w]
foreach {key value} [list die_width $die_width die_height $die_height core_width $core_width \
        core_height $core_height synthesized_um2 $logic_area macro_um2 $macro_area \
        allowance_um2 $added planned_utilization $utilization flops $flops] {
    puts $record "$key $value"
}
close $record

save_stage floorplan
