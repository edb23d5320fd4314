# SPARE ISLANDS
# Islands of spare cells stand on a regular grid over the core, so that a metal-only change finds
# gates, flops, buffers and a hold delay cell within a few hundred microns of any logic. The grid
# points lie halfway between the columns of the clock H-tree, whose buffers stand on multiples of
# an eighth of the core width, so no island meets a tree buffer. A point whose island would touch a
# macro's halo, a channel mouth, the ECO window or a missing row is left out. One more island,
# with flops on ring_clk as well, stands in the ring's corner beside its registers.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x1 [expr {double([$core xMin]) / $dbu}]
set core_y1 [expr {double([$core yMin]) / $dbu}]
set core_x2 [expr {double([$core xMax]) / $dbu}]
set core_y2 [expr {double([$core yMax]) / $dbu}]
set die [$block getDieArea]
set window [list [expr {double([$die xMax]) / $dbu - $floorplan(eco_window_depth)}] [expr {double([$die yMin]) / $dbu}] \
    [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMin] + [$die yMax]) / 2 / $dbu}]]

# Keep-outs: macros with their halos, every placement blockage and the ECO window
set keep_outs [list $window]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keep_outs [list [expr {double([$box xMin]) / $dbu - $floorplan(halo)}] [expr {double([$box yMin]) / $dbu - $floorplan(halo)}] \
        [expr {double([$box xMax]) / $dbu + $floorplan(halo)}] [expr {double([$box yMax]) / $dbu + $floorplan(halo)}]]
}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keep_outs [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
        [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

proc clear_of_keep_outs {x1 y1 x2 y2} {
    global keep_outs spares
    set margin $spares(clearance)
    foreach box $keep_outs {
        lassign $box bx1 by1 bx2 by2
        if {$x1 - $margin < $bx2 && $bx1 < $x2 + $margin && $y1 - $margin < $by2 && $by1 < $y2 + $margin} {
            return 0
        }
    }
    return 1
}

# The row piece under a span, or nothing
proc row_under {x1 x2 y} {
    global block dbu
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {abs([$box yMin] - round($y * $dbu)) > 1} continue
        if {[$box xMin] <= round($x1 * $dbu) && round($x2 * $dbu) <= [$box xMax]} {
            return $row
        }
    }
    return ""
}

# ISLAND CONTENT
# Each island's cells in rows of at most spares(width), flops first, then gates, then ties.
set site_width [expr {double([[[lindex [$block getRows] 0] getSite] getWidth]) / $dbu}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]

proc master_width {name} {
    global library dbu
    set master [$library findMaster $name]
    if {$master eq "NULL"} {
        error "spare master $name is not in the library"
    }
    expr {double([$master getWidth]) / $dbu}
}

proc island_cells {ring} {
    global spares
    set cells {}
    set mix $spares(mix)
    if {$ring} {
        set mix [concat $spares(ring_mix) $mix]
    }
    foreach {kind master count} $mix {
        for {set index 0} {$index < $count} {incr index} {
            lappend cells [list $kind $master $index]
        }
    }
    return $cells
}

# Tie loads: every data input low, every reset high; a flop's scan input reads its own output
# until the chains are stitched.
proc tie_loads {cells} {
    global library floorplan
    set low 0
    set high 0
    foreach cell $cells {
        set master [$library findMaster [lindex $cell 1]]
        foreach mterm [$master getMTerms] {
            if {[$mterm getIoType] ne "INPUT" || [$mterm getSigType] ni {SIGNAL}} continue
            switch -- [$mterm getName] {
                CLK - SCE - SCD {}
                RESET_B { incr high }
                default { incr low }
            }
        }
    }
    set size $floorplan(tie_loads)
    list [expr {($low + $size - 1) / $size}] [expr {($high + $size - 1) / $size}]
}

proc island_rows {cells} {
    global spares
    lassign [tie_loads $cells] low high
    for {set index 0} {$index < $low} {incr index} { lappend cells [list tielo sg13g2_tielo $index] }
    for {set index 0} {$index < $high} {incr index} { lappend cells [list tiehi sg13g2_tiehi $index] }
    set rows {}
    set row {}
    set used 0.0
    foreach cell $cells {
        set width [master_width [lindex $cell 1]]
        if {[llength $row] && $used + $width > $spares(width)} {
            lappend rows $row
            set row {}
            set used 0.0
        }
        lappend row $cell
        set used [expr {$used + $width}]
    }
    lappend rows $row
    return $rows
}

proc row_width {row} {
    set width 0.0
    foreach cell $row { set width [expr {$width + [master_width [lindex $cell 1]]}] }
    return $width
}

# The lower left corner of an island centred on a point, on the site grid, or nothing where it
# would break a keep-out or miss a row.
proc island_origin {x y rows} {
    global core_x1 core_y1 site_width row_height
    set width [tcl::mathfunc::max {*}[lmap row $rows { row_width $row }]]
    set height [expr {[llength $rows] * $row_height}]
    set x1 [expr {$core_x1 + round(($x - $width / 2 - $core_x1) / $site_width) * $site_width}]
    set y1 [expr {$core_y1 + round(($y - $height / 2 - $core_y1) / $row_height) * $row_height}]
    if {![clear_of_keep_outs $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + $height}]]} {
        return ""
    }
    for {set index 0} {$index < [llength $rows]} {incr index} {
        if {[row_under $x1 [expr {$x1 + $width}] [expr {$y1 + $index * $row_height}]] eq ""} {
            return ""
        }
    }
    list $x1 $y1
}

# CELLS
set clk_net [[$block findBTerm clk] getNet]
set ring_clk_net [[$block findBTerm ring_clk] getNet]
set scan_enable [[$block findBTerm scan_en] getNet]
set spare_count 0
set island_count 0

proc build_island {name x1 y1 rows} {
    global block library dbu row_height clk_net ring_clk_net scan_enable spare_count floorplan
    set ties [dict create tielo {} tiehi {}]
    set inputs [dict create low {} high {}]
    set flops {}
    set y $y1
    foreach row $rows {
        set x $x1
        set orient [[row_under $x1 [expr {$x1 + [row_width $row]}] $y] getOrient]
        foreach cell $row {
            lassign $cell kind master index
            set inst [odb::dbInst_create $block [$library findMaster $master] "spare_${name}_${kind}_$index"]
            $inst setOrient $orient
            $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
            $inst setPlacementStatus FIRM
            set x [expr {$x + [master_width $master]}]
            if {$kind in {tielo tiehi}} {
                set output [lindex [lmap iterm [$inst getITerms] { if {![$iterm isOutputSignal]} continue; set iterm }] 0]
                set net [odb::dbNet_create $block "[$inst getName]_net"]
                $output connect $net
                dict lappend ties $kind $net
                continue
            }
            incr spare_count
            foreach iterm [$inst getITerms] {
                if {![$iterm isInputSignal]} continue
                switch -- [[$iterm getMTerm] getName] {
                    CLK { $iterm connect [expr {$kind eq "ring_flop" ? $ring_clk_net : $clk_net}] }
                    SCE { $iterm connect $scan_enable }
                    SCD { lappend flops $inst }
                    RESET_B { dict lappend inputs high $iterm }
                    default { dict lappend inputs low $iterm }
                }
            }
        }
        set y [expr {$y + $row_height}]
    }
    foreach flop $flops {
        set output [$flop findITerm Q]
        set net [odb::dbNet_create $block "[$flop getName]_scan_q"]
        $output connect $net
        [$flop findITerm SCD] connect $net
    }
    foreach {level kind} {low tielo high tiehi} {
        set nets [dict get $ties $kind]
        set index 0
        foreach iterm [dict get $inputs $level] {
            $iterm connect [lindex $nets [expr {$index / $floorplan(tie_loads)}]]
            incr index
        }
    }
}

set ring_box ""
foreach group [$block getGroups] {
    if {[$group getName] eq "channel_ring"} {
        set ring_box [lindex [[$group getRegion] getBoundaries] 0]
    }
}
if {$ring_box eq ""} {
    error "no ring region to put the ring's spare island in"
}
set ring_x [expr {double([$ring_box xMin] + [$ring_box xMax]) / 2 / $dbu}]
set ring_y [expr {double([$ring_box yMin] + [$ring_box yMax]) / 2 / $dbu}]
set ring_rows [island_rows [island_cells 1]]
set ring_origin [island_origin $ring_x $ring_y $ring_rows]
if {$ring_origin eq ""} {
    error "the ring's spare island does not fit at the ring region's centre"
}
build_island ring {*}$ring_origin $ring_rows
set ring_width [expr {[tcl::mathfunc::max {*}[lmap row $ring_rows { row_width $row }]]}]
lappend keep_outs [list [lindex $ring_origin 0] [lindex $ring_origin 1] \
    [expr {[lindex $ring_origin 0] + $ring_width}] [expr {[lindex $ring_origin 1] + [llength $ring_rows] * $row_height}]]

# An island's box from its origin and rows
proc island_box {origin rows} {
    global row_height
    lassign $origin x1 y1
    set width [tcl::mathfunc::max {*}[lmap row $rows { row_width $row }]]
    list $x1 $y1 [expr {$x1 + $width}] [expr {$y1 + [llength $rows] * $row_height}]
}

set rows [island_rows [island_cells 0]]
set island_boxes {}
set pitch_x [expr {($core_x2 - $core_x1) / $spares(columns)}]
set pitch_y [expr {($core_y2 - $core_y1) / $spares(rows)}]
for {set row 0} {$row < $spares(rows)} {incr row} {
    for {set column 0} {$column < $spares(columns)} {incr column} {
        set x [expr {$core_x1 + ($column + 0.5) * $pitch_x}]
        set y [expr {$core_y1 + ($row + 0.5) * $pitch_y}]
        set origin [island_origin $x $y $rows]
        if {$origin eq ""} {
            puts [format "Spares: grid point %d,%d at (%.0f, %.0f) um left out" $column $row $x $y]
            continue
        }
        build_island [format "c%dr%d" $column $row] {*}$origin $rows
        lappend island_boxes [island_box $origin $rows]
        incr island_count
    }
}

# CHANNEL ISLANDS
# A level may ask for an island in every macro channel that the grid leaves without one, named
# for the channel. It stands at the channel's mid-height, on the grid column nearest the
# channel's middle, so that it keeps off the H-tree's columns as the grid's islands do.
if {$spares(every_channel)} {
    foreach group [$block getGroups] {
        if {![regexp {^channel_(input\d+|pair\d+|coarse)$} [$group getName] -> channel]} continue
        set box [lindex [[$group getRegion] getBoundaries] 0]
        set x1 [expr {double([$box xMin]) / $dbu}]
        set y1 [expr {double([$box yMin]) / $dbu}]
        set x2 [expr {double([$box xMax]) / $dbu}]
        set y2 [expr {double([$box yMax]) / $dbu}]
        set held 0
        foreach island $island_boxes {
            lassign $island ix1 iy1 ix2 iy2
            if {$ix1 < $x2 && $x1 < $ix2 && $iy1 < $y2 && $y1 < $iy2} { set held 1 }
        }
        if {$held} continue
        set column [expr {round((($x1 + $x2) / 2 - $core_x1) / $pitch_x - 0.5)}]
        set x [expr {$core_x1 + ($column + 0.5) * $pitch_x}]
        if {$x < $x1 || $x > $x2} {
            error "no grid column crosses channel $channel"
        }
        set origin [island_origin $x [expr {($y1 + $y2) / 2}] $rows]
        if {$origin eq ""} {
            error "no room for a spare island in the middle of channel $channel"
        }
        puts [format "Spares: channel %s gets an island at (%.0f, %.0f) um" $channel {*}$origin]
        build_island $channel {*}$origin $rows
        lappend island_boxes [island_box $origin $rows]
        incr island_count
    }
}
global_connect

# Repair, resizing and buffer removal leave the spare gates, the ties and their nets alone. The
# flops stay free until the clock tree is built, since the tree must connect their clock pins.
foreach inst [$block getInsts] {
    if {![string match spare_* [$inst getName]] || [$inst findITerm SCD] ne "NULL"} continue
    set_dont_touch [get_cells [$inst getName]]
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
            set_dont_touch [get_nets [[$iterm getNet] getName]]
        }
    }
}
puts [format "Spares: %d cells in %d islands on a %dx%d grid and the ring's island" \
    $spare_count [expr {$island_count + 1}] $spares(columns) $spares(rows)]
