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

# CORNERS
# Setup is judged at the slow corner, and hold at both. Estimates take the platform's wire
# values, raised at the slow corner and lowered at the fast one by the spread of the
# extraction corners.
define_corners slow fast
foreach {corner cells srams} $timing(corners) {
    read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
    foreach master $design(sram_masters) {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_$srams.lib
    }
}

proc set_corner_rc {} {
    global platform timing
    set lines [split [read [set file [open $platform/setRC.tcl]]] "\n"]
    close $file
    foreach {corner scale} $timing(rc_scale) {
        foreach line $lines {
            if {![regexp {^set_(layer|wire)_rc } $line]} continue
            set words {}
            foreach word $line {
                if {[lindex $words end] in {-resistance -capacitance}} {
                    set word [expr {$word * $scale}]
                }
                lappend words $word
            }
            {*}$words -corner $corner
        }
    }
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
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    set_corner_rc
}

proc save_stage {stage} {
    global build design
    file mkdir $build/$stage
    write_db $build/$stage/$design(top).odb
    write_def $build/$stage/$design(top).def
}
