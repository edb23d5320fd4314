source flow/settings.tcl
set build $::env(FLOW_BUILD)
# A shift view, shift_ and the corner, reads the shift constraints in place of the functional ones.
set view $::env(FLOW_HANDOFF_VIEW)
regexp {^(shift)?_?(.*)$} $view -> mode corner
set sdc [expr {$mode eq "shift" ? "constraints/shift.sdc" : $::env(FLOW_HANDOFF_SDC)}]
set out $::env(FLOW_HANDOFF_OUT)
set handoff $build/handoff
set model [expr {[info exists ::env(FLOW_HANDOFF_MODEL)] ? $::env(FLOW_HANDOFF_MODEL) : "$handoff/$design(top)_$view.lib"}]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set_thread_count 4
file mkdir $out

# VIEWS
# The top level reads the kit's technology, the block's abstract and one corner's model. The cells
# are read only for the input drivers of the project's constraints.
set libraries {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $handoff/$design(top).lef
read_liberty $platform/lib/sg13g2_stdcell_[dict get $libraries $corner].lib
read_liberty $model

# TOP
# One instance of the block, each pin on a top port of the same name, written from the abstract.
set directions {}
set bits {}
foreach term [[[ord::get_db] findMaster $design(top)] getMTerms] {
    if {[$term getSigType] in {POWER GROUND}} continue
    set direction [string tolower [$term getIoType]]
    if {[regexp {^(.*)\[([0-9]+)\]$} [$term getName] -> name bit]} {
        dict lappend bits $name $bit
    } else {
        set name [$term getName]
        dict set bits $name {}
    }
    dict set directions $name $direction
}
set ports {}
set declarations {}
set connections {}
dict for {name direction} $directions {
    set indices [dict get $bits $name]
    set range [expr {[llength $indices] ? "\[[tcl::mathfunc::max {*}$indices]:[tcl::mathfunc::min {*}$indices]\] " : ""}]
    lappend ports $name
    lappend declarations "  $direction $range$name;"
    lappend connections ".$name\($name\)"
}
set channel [open $out/handoff_top.v w]
puts $channel "module handoff_top ([join $ports {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  $design(top) u_block ([join $connections {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $out/handoff_top.v
link_design handoff_top

source flow/port_paths.tcl
set here [pwd]

# MODEL FIGURES
# The model is timed under the very constraints that it was written from, beside the block.
if {$::env(FLOW_HANDOFF_CHECK) eq "model"} {
    cd $handoff/sdc
    read_sdc $sdc
    cd $here
    set_propagated_clock [all_clocks]
    write_port_paths_both $out/model_$view
    exit
}

# PORT BUDGETS
# The project's constraints count each budget from a register near the clock's mean arrival, and
# at a top level that has no registers they name the clock alone. Every port delay is therefore
# moved by that register's arrival, early or late as the reference pin gives it, from the table
# that comes with the views.
set arrivals {}
set channel [open $handoff/$design(top)_${view}_arrivals.txt]
foreach line [split [string trim [read $channel]] "\n"] {
    lassign $line clock early late
    dict set arrivals $clock [dict create early $early late $late]
}
close $channel

proc budget_delay {command arguments} {
    global arrivals
    set clock [lindex $arguments [expr {[lsearch -exact $arguments -clock] + 1}]]
    set side [expr {"-min" in $arguments ? "min" : "max"}]
    set index [lsearch -regexp $arguments {^-?[0-9.]+$}]
    set delay [lindex $arguments $index]
    if {$command eq "set_input_delay"} {
        set delay [expr {$delay + [dict get $arrivals $clock [expr {$side eq "max" ? "late" : "early"}]]}]
    } else {
        set delay [expr {$delay - [dict get $arrivals $clock [expr {$side eq "max" ? "early" : "late"}]]}]
    }
    $command {*}[lreplace $arguments $index $index $delay]
}
proc budget_input_delay {args} { budget_delay set_input_delay $args }
proc budget_output_delay {args} { budget_delay set_output_delay $args }

# The arrivals count from the block's clock pins with an ideal edge, so the clocks come in
# without the input driver. A top level's own tree adds its latency to both sides alike.
proc budget_driving_cell {args} {
    set sources {}
    foreach clock [all_clocks] {
        lappend sources {*}[lmap pin [get_property $clock sources] { get_full_name $pin }]
    }
    set ports [lmap port [lindex $args end] { expr {[get_full_name $port] in $sources ? [continue] : $port} }]
    set_driving_cell {*}[lrange $args 0 end-1] $ports
}

set copy $out/sdc_$view
file delete -force $copy
foreach file [glob constraints/*.sdc constraints/*/*.sdc] {
    file mkdir [file join $copy [file dirname $file]]
    set text [read [set channel [open $file]]]
    close $channel
    regsub -all {\mset_(input_delay|output_delay|driving_cell)\M} $text {budget_\1} text
    set channel [open [file join $copy $file] w]
    puts -nonewline $channel $text
    close $channel
}
cd $copy
read_sdc $sdc
cd $here
set_propagated_clock [all_clocks]

# TIMING
report_checks -path_delay max -format full_clock_expanded -digits 3
report_checks -path_delay min -format full_clock_expanded -digits 3
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_port_paths $out/top_$view.json
