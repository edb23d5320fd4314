set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $design(sram_masters) {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(IMAGE_DEF)
# The supply wires would hide the cells, so they are left out of the picture.
foreach net [[ord::get_db_block] getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
save_image -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
