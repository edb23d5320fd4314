set stage $::env(FLOW_CLOCK_STAGE)
set ::clock_tree_built 1
source flow/load.tcl
load_stage $stage
if {[file exists $build/$stage/$design(top).fast.spef]} {
    foreach corner {slow fast} {
        read_spef -corner $corner $build/$stage/$design(top).$corner.spef
    }
} else {
    estimate_parasitics -placement
}

# CLOCK PINS
# Every register and clock gate, and each SRAM's clock pins, with the early and late arrival of
# the rising edge at each corner, and at the SRAM pins the slowest transition and the master of
# the cell that drives them.
set report [open $::env(FLOW_CLOCK_ARRIVALS) w]
puts $report "clock\tcorner\tkind\tpin\tcell\tearly_ns\tlate_ns\tslew_ns\tdriver"
set gates [get_cells -hierarchical -filter "ref_name == $cts(clock_gate)"]
set kinds [dict create macro [get_pins -hierarchical {*/A_CLK */B_CLK}] \
    gate [get_pins -of_objects $gates -filter "name == CLK"] register [all_registers -edge_triggered -clock_pins]]
set macro_pins [lmap pin [dict get $kinds macro] { get_full_name $pin }]
foreach clock {clk ring_clk} {
    dict for {kind clock_pins} $kinds {
      foreach pin $clock_pins {
        if {$kind eq "register" && [get_full_name $pin] in $macro_pins} continue
        set cell [get_property [get_property $pin instance] ref_name]
        foreach corner {slow fast} {
            with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} continue
            set slew -
            set driver -
            if {$kind eq "macro"} {
                foreach net_pin [get_pins -of_objects [get_nets -of_objects $pin]] {
                    if {[get_property $net_pin direction] eq "output"} {
                        set driver [get_property [get_property $net_pin instance] ref_name]
                    }
                }
                with_output_to_variable text { report_slews -scenes $corner -digits 4 $pin }
                set slews [regexp -all -inline {[0-9]+\.[0-9]+} [lindex [split [string trim $text] "\n"] end]]
                if {[llength $slews] != 4} {
                    error "no transitions at $pin at the $corner corner"
                }
                set slew [tcl::mathfunc::max {*}$slews]
            }
            puts $report "$clock\t$corner\t$kind\t[get_full_name $pin]\t$cell\t$early\t$late\t$slew\t$driver"
        }
      }
    }
}
close $report

# TREE CELLS
# The clock tree's buffers and gates on both clocks, by master.
set counts [dict create]
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(ring_)?clk_} [$inst getName]] || $master eq $cts(clock_gate)} {
        dict incr counts $master
    }
}
set report [open $::env(FLOW_CLOCK_CELLS) w]
puts $report "master\tcells"
foreach master [lsort [dict keys $counts]] {
    puts $report "$master\t[dict get $counts $master]"
}
close $report
