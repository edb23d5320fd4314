source flow/load.tcl
load_stage $::env(FLOW_CHECK_STAGE)
set block [ord::get_db_block]
set faults {}

# CONSTRAINTS
# Every endpoint is timed, every register clocked, and no loop is left uncut.
with_output_to_variable setup { check_setup -verbose }
if {[string trim $setup] ne ""} {
    lappend faults "check_setup:\n$setup"
}

# MACROS
# Each macro is fixed inside the core, on the manufacturing grid, turned only as its Metal2 pins
# allow, and clear of every other macro.
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {![[$inst getMaster] isBlock]} continue; set inst }]
foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
        lappend faults "macro $name turned [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "macro $name off the manufacturing grid at $x $y"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "macro $name reaches outside the core"
    }
    foreach other $macros {
        if {$other eq $inst || [$other getName] < $name} continue
        set second [$other getBBox]
        if {[$box xMin] < [$second xMax] && [$second xMin] < [$box xMax] && [$box yMin] < [$second yMax] && [$second yMin] < [$box yMax]} {
            lappend faults "macros $name and [$other getName] overlap"
        }
    }
}

# SUPPLIES
# Every supply pin of every cell and macro is on a net of its kind. The grid itself is checked
# where it is built.
set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            if {[incr open] <= 10} {
                lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a [$iterm getSigType] net"
            }
        }
    }
}
if {$open > 10} {
    lappend faults "[expr {$open - 10}] more unconnected supply pins"
}

if {[llength $faults]} {
    puts "FLOW CHECK FAILED"
    foreach fault $faults {
        puts "  $fault"
    }
    exit 1
}
puts "FLOW CHECK PASSED: [llength $macros] macros, constraints and supplies complete"
