source flow/settings.tcl
set build $::env(FLOW_BUILD)
set view $::env(FLOW_HANDOFF_VIEW)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set handoff $build/handoff
file mkdir $handoff
set_thread_count $design(threads)

# LIBRARIES
# A timing view is written in a session that holds its own corner alone, because with several
# corners loaded the fast view takes the slow corner's clock-to-output delays.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $design(sram_masters) {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
set libraries {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
# The views func and shift are the flat constraints of the two modes. A corner's name is its
# functional model, and shift_ before it the shift model. FLOW_HANDOFF_SDC holds the revision's
# functional constraints, and the shift mode reads constraints/shift.sdc in every revision.
regexp {^(shift)?_?(.*)$} $view -> mode corner
set sdc [expr {$mode eq "shift" ? "constraints/shift.sdc" : $::env(FLOW_HANDOFF_SDC)}]
set corner [expr {[dict exists $libraries $corner] ? $corner : "slow"}]
lassign [dict get $libraries $corner] cells srams
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach master $design(sram_masters) {
    read_liberty $kit/sg13g2_sram/lib/${master}_$srams.lib
}
read_db $build/final/$design(top).odb

# ABSTRACT, NETLIST AND CONSTRAINTS
# The abstract covers every routing layer that the block uses, so that the top routes nothing
# over it below TopMetal2. Each mode's constraints are written flat, in a session of their own,
# with the tree marked as built and the slow corner's parasitics read, so that the port budgets
# name the reference registers that sign-off picks at that corner.
if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $handoff/$design(top).lef
    exit
}
if {$view in {func shift}} {
    read_spef $build/final/$design(top).$corner.spef
    set ::clock_tree_built 1
    read_sdc $sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $handoff/$design(top)_$view.sdc
    exit
}

# TIMING VIEW
# The view's constraints leave out the input drivers, which the timing model would otherwise
# count into every arc from a port. They are copied without those lines and read from the copy.
set copy $handoff/sdc
file delete -force $copy
foreach file [glob constraints/*.sdc constraints/*/*.sdc] {
    file mkdir [file join $copy [file dirname $file]]
    set text [read [set channel [open $file]]]
    close $channel
    set channel [open [file join $copy $file] w]
    foreach line [split $text "\n"] {
        if {[regexp {^\s*set_driving_cell\s} $line]} continue
        puts $channel $line
    }
    close $channel
}
set here [pwd]
cd $copy
read_sdc $sdc
cd $here
set_propagated_clock [all_clocks]
read_spef $build/final/$design(top).$corner.spef
write_timing_model -library_name $design(top)_$view -cell_name $design(top) $handoff/$design(top)_$view.lib
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# REFERENCE ARRIVALS
# Port budgets count from the clock at a register near each clock's mean arrival, which a model
# can't carry. The early and late arrival of that register's clock pin go beside the model, so
# that a top level can move its port delays by them.
set ::clock_tree_built 1
set channel [open $handoff/$design(top)_${view}_arrivals.txt w]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set pin [lindex [at_mean_arrival $name] end]
    with_output_to_variable text { report_arrival -digits 6 $pin }
    if {![regexp "\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
        error "no rising arrival of $name at [get_full_name $pin]"
    }
    puts $channel "$name $early $late"
}
close $channel
