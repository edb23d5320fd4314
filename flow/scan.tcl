source flow/load.tcl
load_stage floorplan

# SCAN FLOPS
# Each flop is replaced by its scan twin under the same name, so that the netlist still pairs
# with the RTL. The scan enable reaches every one now. Until the chains are stitched after
# global placement, each flop's scan input reads its own output, which keeps the pin timed.
set block [ord::get_db_block]
set library [lindex [[ord::get_db] getLibs] 0]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $scan(twins) $master]} {
        if {[string match sg13g2_*df* $master]} {
            error "flop [$inst getName] ($master) has no scan twin"
        }
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [$iterm getSigType] ni {POWER GROUND}} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [$library findMaster [dict get $scan(twins) $master]] $name]
    dict for {pin net} $nets {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    set output [$twin findITerm Q]
    if {[$output getNet] eq "NULL"} {
        $output connect [odb::dbNet_create $block "${name}_scan_q"]
    }
    [$twin findITerm SCD] connect [$output getNet]
    incr swapped
}
puts "Scan: $swapped flops replaced by their scan twins"

save_stage scan
