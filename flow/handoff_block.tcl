source flow/settings.tcl
set build $::env(FLOW_BUILD)
# A shift view, shift_ and the corner, reads the shift constraints in place of the functional ones.
set view $::env(FLOW_HANDOFF_VIEW)
regexp {^(shift)?_?(.*)$} $view -> mode corner
set sdc [expr {$mode eq "shift" ? "constraints/shift.sdc" : $::env(FLOW_HANDOFF_SDC)}]
set out $::env(FLOW_HANDOFF_OUT)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 4

# LIBRARIES
# The block is timed as its model was written: one corner, the routed database and its SPEF,
# and the model's copy of the constraints without the input drivers.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $design(sram_masters) {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
set libraries {slow {slow_1p08V_125C slow_1p08V_125C} typ {typ_1p20V_25C typ_1p20V_25C} fast {fast_1p32V_m40C fast_1p32V_m55C}}
lassign [dict get $libraries $corner] cells srams
read_liberty $platform/lib/sg13g2_stdcell_$cells.lib
foreach master $design(sram_masters) {
    read_liberty $kit/sg13g2_sram/lib/${master}_$srams.lib
}
read_db $build/final/$design(top).odb

set here [pwd]
cd $build/handoff/sdc
read_sdc $sdc
cd $here
set_propagated_clock [all_clocks]
read_spef $build/final/$design(top).$corner.spef

# PORT PATHS
source flow/port_paths.tcl
file mkdir $out
write_port_paths_both $out/block_$view
