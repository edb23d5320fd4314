source flow/load.tcl
set stage $::env(FLOW_CLASS_STAGE)
set ::clock_tree_built [expr {$stage ni {synth floorplan scan pdn place_global scan_stitch place_detail}}]
load_stage $stage
if {$stage in {route_detail clock_trim hold_repair final}} {
    read_extracted $build/$stage
} else {
    estimate_parasitics [expr {$stage eq "route_global" ? "-global_routing" : "-placement"}]
}
set output $::env(FLOW_CLASS_TABLE)

# ENDPOINT CLASSES
# Each class is a set of endpoints, and a path falls in the first class that holds its
# endpoint. The SRAM reads end on the flops at each macro's output pins, which the wrappers
# name read_data; the SRAM inputs are the macros' own pins.
set classes {
    input_read {-to {u_input.g_bank*.u_ram.read_data*}}
    coarse_read {-to {u_coarse.u_ram.read_data* u_coarse.g_bank*.u_ram.read_data*}}
    tap_read {-to {u_engine.g_tap*.u_ram.read_data*}}
    sram_inputs {-to_macros 1}
    engine {-to {u_engine.*}}
    idft {-to {u_idft.*}}
    scheduler {-to {u_scheduler.*}}
    buffers {-to {u_input.* u_credit.* u_coarse.* u_output.*}}
    ring {-to {u_ring.* u_ring_reset.*}}
    resets {-to {u_core_reset.*}}
}

proc class_pins {name spec} {
    set pins {}
    if {[dict exists $spec -to_macros]} {
        foreach inst [get_cells -hierarchical *] {
            if {![get_property [get_lib_cells -of_objects $inst] is_memory]} continue
            foreach pin [get_pins -of_objects $inst -filter "direction == input"] {
                if {[get_property $pin is_clock]} continue
                lappend pins $pin
            }
        }
        return $pins
    }
    foreach pattern [dict get $spec -to] {
        foreach pin [get_pins -hierarchical $pattern/D -quiet] { lappend pins $pin }
        foreach pin [get_pins -hierarchical $pattern/GATE -quiet] { lappend pins $pin }
        foreach pin [get_pins -hierarchical $pattern/RESET_B -quiet] { lappend pins $pin }
    }
    return $pins
}

# The worst of the paths that find_timing_paths selects by its arguments, as slack, start and end
proc worst_path_of {arguments} {
    set paths [find_timing_paths {*}$arguments -group_path_count 1 -sort_by_slack]
    if {![llength $paths]} { return {} }
    set path [lindex $paths 0]
    list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

proc worst_path {pins delay {from {}}} {
    set arguments [list -path_delay $delay]
    if {[llength $pins]} { lappend arguments -to $pins }
    if {[llength $from]} { lappend arguments -from $from }
    worst_path_of $arguments
}

proc slack_text {slack} {
    expr {$slack eq "" ? "-" : [format %.3f $slack]}
}

proc count_below {pins delay limit} {
    set count 0
    foreach pin $pins {
        set slack [get_property $pin [expr {$delay eq "max" ? "slack_max" : "slack_min"}]]
        if {$slack ne "INF" && $slack < $limit} { incr count }
    }
    return $count
}

set channel [open $output w]
puts $channel "class\tcheck\tendpoints\tbelow_0\tbelow_0.1\tslack_ns\tstart\tend"
array set classed {}
foreach {name spec} $classes {
    set class_list [lmap pin [class_pins $name $spec] { if {[info exists classed([get_full_name $pin])]} continue; set pin }]
    foreach pin $class_list { set classed([get_full_name $pin]) 1 }
    foreach delay {max min} {
        lassign [worst_path $class_list $delay] slack start end
        puts $channel [join [list $name [expr {$delay eq "max" ? "setup" : "hold"}] [llength $class_list] \
            [count_below $class_list $delay 0.0] [count_below $class_list $delay 0.1] \
            [slack_text $slack] $start $end] "\t"]
    }
}

# Ports: paths from every input and to every output
foreach {name side} {inputs -from outputs -to} {
    set ports [expr {$name eq "inputs" ? [all_inputs] : [all_outputs]}]
    foreach delay {max min} {
        lassign [worst_path_of [list $side $ports -path_delay $delay]] slack start end
        puts $channel [join [list ports_$name [expr {$delay eq "max" ? "setup" : "hold"}] [llength $ports] - - \
            [slack_text $slack] $start $end] "\t"]
    }
}

# Crossings between the two clocks, bounded by set_max_delay
foreach {from to} {ring_clk clk clk ring_clk} {
    lassign [worst_path_of [list -from [get_clocks $from] -to [get_clocks $to] -path_delay max]] slack start end
    puts $channel [join [list crossing_${from}_to_$to setup - - - [slack_text $slack] $start $end] "\t"]
}

# SRAM READS
# The worst read of each macro, whose lead the clock check gives
puts $channel ""
puts $channel "macro\tread_setup_ns"
foreach inst [get_cells -hierarchical *] {
    if {![get_property [get_lib_cells -of_objects $inst] is_memory]} continue
    set name [get_full_name $inst]
    set wrapper [join [lrange [split $name .] 0 end-2] .]
    lassign [worst_path [get_pins -hierarchical $wrapper.read_data*/D -quiet] max [get_cells $name]] slack
    puts $channel [format "%s\t%s" $name [slack_text $slack]]
}
close $channel
puts "ENDPOINT CLASSES written to $output"
