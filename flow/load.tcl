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

# TOOL HOOKS
# Steps that the router's own options serve better are procedures, written here with OpenROAD's
# commands. The tool include can replace them with a file of its own.
proc repair_missed_hold {margin} {
    repair_timing -hold -hold_margin $margin
}
proc route_in_detail {drc_report} {
    global routing
    detailed_route -output_drc $drc_report -droute_end_iter $routing(iterations) -verbose 1
}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)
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

# EXTRACTION
# The routed wires are extracted with the kit's rules, and each corner reads its own copy of the
# result with the capacitance scaled as the sign-off scales it, so that the flow times the same
# parasitics. The typical copy is the hand-off's.
proc read_extracted {folder} {
    global platform timing design
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    set extracted $folder/$design(top).extracted.spef
    write_spef $extracted
    set text [read [set channel [open $extracted]]]
    close $channel
    set timed [lmap {corner cells srams} $timing(corners) {set corner}]
    foreach {corner scale} $timing(extraction_scale) {
        if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
            error "$extracted has no capacitance unit of 1 PF to scale"
        }
        set spef $folder/$design(top).$corner.spef
        set channel [open $spef w]
        puts -nonewline $channel $scaled
        close $channel
        if {$corner in $timed} {
            read_spef -corner $corner $spef
        }
    }
    file delete $extracted
}

proc save_stage {stage} {
    global build design
    file mkdir $build/$stage
    write_db $build/$stage/$design(top).odb
    write_def $build/$stage/$design(top).def
}
