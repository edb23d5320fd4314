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
# the rising edge at each corner.
set report [open $::env(FLOW_CLOCK_ARRIVALS) w]
puts $report "clock\tcorner\tkind\tpin\tearly_ns\tlate_ns"
set gates [get_cells -hierarchical -filter "ref_name == $cts(clock_gate)"]
set kinds [dict create macro [get_pins -hierarchical {*/A_CLK */B_CLK}] \
    gate [get_pins -of_objects $gates -filter "name == CLK"] register [all_registers -edge_triggered -clock_pins]]
set macro_pins [lmap pin [dict get $kinds macro] { get_full_name $pin }]
foreach clock {clk ring_clk} {
    dict for {kind clock_pins} $kinds {
      foreach pin $clock_pins {
        if {$kind eq "register" && [get_full_name $pin] in $macro_pins} continue
        foreach corner {slow fast} {
            with_output_to_variable text { report_arrival -scene $corner -digits 4 $pin }
            if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
                puts $report "$clock\t$corner\t$kind\t[get_full_name $pin]\t$early\t$late"
            }
        }
      }
    }
}
close $report
