source flow/settings.tcl
set build $::env(FLOW_BUILD)
set stage $::env(FLOW_POWER_STAGE)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $design(threads)

# TYPICAL CORNER
# Power is judged at the typical corner, as the sign-off judges it, with wires estimated from the
# placement at the platform's values.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $design(sram_masters) {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
define_corners typ
read_liberty -corner typ $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $design(sram_masters) {
    read_liberty -corner typ $kit/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}
read_db $build/$stage/$design(top).odb
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
estimate_parasitics -placement

# ACTIVITY
# The sign-off's activity of the workload, given for each pin as transitions a second and the
# share of time high. Pins that the tree stage renamed or added keep what propagates to them
# from a default at the inputs and the clocks.
set_power_activity -input -activity 0.1 -duty 0.5
namespace eval ::so {}
set channel [open $::env(FLOW_POWER_ACTIVITY)]
while {[gets $channel line] >= 0} {
    if {[string match {set "::so::activity(*} $line]} {
        eval $line
    }
}
close $channel
set period [expr {[get_property [get_clocks clk] period] * 1e-9}]
set found 0
foreach {objects option} [list [get_pins -hierarchical *] -pins [get_ports *] -input_ports] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {![info exists ::so::activity($name)]} continue
        lassign $::so::activity($name) rate duty
        set_power_activity $option $object -activity [expr {$rate * $period}] -duty $duty
        incr found
    }
}
puts "Activity: $found pins and ports of [array size ::so::activity] found"
report_power -corner typ -digits 3
