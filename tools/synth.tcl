# Words: output folder, TAPS, then the RTL files (package first).
set out_dir [lindex $argv 0]
set taps [lindex $argv 1]
set sources [lrange $argv 2 end]
set platform $env(FLOW_HOME)/platforms/ihp-sg13g2
set kit $env(PDK_ROOT)/ihp-sg13g2/libs.ref
set top woad_sfb

# LIBRARIES
# Standard cells as the layout and sign-off read them. The macros' Liberty comes last, since the
# first file sets the units.
read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_512x32_c2_bm_bist.lef
read_lef $kit/sg13g2_sram/lef/RM_IHPSG13_2P_256x32_c2_bm_bist.lef

# Clock gates come only from their wrapper, and flops only in the sizes that have a scan twin.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_dfrbpq_2 sg13g2_sdf* sg13g2_dl*}
set_tie_cells -high {sg13g2_tiehi L_HI} -low {sg13g2_tielo L_LO}

# SETTINGS
set_thread_count 8
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Logic is optimized across module borders, and each cell is then named by the module it serves.
set_keep_hierarchy -all -across

# DESIGN
# A level's other RTL options come as NAME=VALUE words in SFB_DEFINES.
set defines {}
if {[info exists env(SFB_DEFINES)]} {
    foreach define $env(SFB_DEFINES) {
        lappend defines -define $define
    }
}
read_rtl -top $top -include rtl -parameter TAPS=$taps {*}$defines {*}$sources
link_design
set_dont_touch [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]

# Nets that a metal-only change is planned to tap keep their names and their drivers, so the
# change can find them in the routed netlist.
if {[info exists env(SYNTH_KEEP_NETS)]} {
    foreach net $env(SYNTH_KEEP_NETS) {
        set_dont_touch [get_nets $net]
    }
}
read_sdc -read_dir /opt/signoff constraints/func.sdc

# BUILD
file mkdir $out_dir
synthesize -stages $out_dir/stages
write_netlist -flat -paths $out_dir/$top.v
write_register_record -flat $out_dir/registers.tsv
report_results
report_cell_usage -flat > $out_dir/cell_usage.txt
report_estimate > $out_dir/estimate.txt
report_checks -path_count 10 > $out_dir/paths.txt

# SUMMARY
set cells [get_cells *]
set area 0.0
set flops 0
set macros 0
foreach cell $cells {
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} { incr macros }
    if {[string match sg13g2_df* [get_property $cell ref_name]]} { incr flops }
}
set macro_area 0.0
foreach cell $cells {
    if {[get_property $cell is_macro]} { set macro_area [expr {$macro_area + [get_property $cell area]}] }
}
set summary [format "cells %d  flops %d  macros %d  cell_area_um2 %.0f  macro_area_um2 %.0f  std_area_um2 %.0f" \
    [llength $cells] $flops $macros $area $macro_area [expr {$area - $macro_area}]]
puts "SYNTHESIS $summary"
set channel [open $out_dir/summary.txt w]
puts $channel $summary
close $channel
