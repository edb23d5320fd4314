set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
source flow/settings.tcl
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach master $design(sram_masters) {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}
read_def $::env(IMAGE_DEF)
set block [ord::get_db_block]

# SOUTH-EAST CORNER
# Fill, supply wires and the TopMetal1 straps are left out, so that the output stage, the moved
# pins and the wires to them show.
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $final(fillers)} {
        odb::dbInst_destroy $inst
    }
}
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        foreach pin [$bterm getBPins] {
            odb::dbBPin_destroy $pin
        }
    }
}
save_image -area $::env(IMAGE_AREA) -width $::env(IMAGE_WIDTH) $::env(IMAGE_PNG)
