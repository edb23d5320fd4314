source flow/settings.tcl
set build $::env(FLOW_BUILD)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count $design(threads)

# LIBRARIES
# The technology and the standard cells come as the open flow packages them, which are the views
# that sign-off reads. The SRAMs come from the kit.
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $design(sram_masters) {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $design(sram_masters) {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# Each stage starts from the checkpoint of the stage before it, or from the netlist.
proc load_stage {stage} {
    global build design platform
    if {$stage eq "synth"} {
        read_verilog $build/synth/$design(top).v
        link_design $design(top)
    } else {
        read_db $build/$stage/$design(top).odb
    }
    read_sdc constraints/func.sdc
    source $platform/setRC.tcl
}

proc save_stage {stage} {
    global build design
    file mkdir $build/$stage
    write_db $build/$stage/$design(top).odb
    write_def $build/$stage/$design(top).def
}
