set ::clock_tree_built 1
source flow/load.tcl
load_stage route_global
set_routing_layers -signal $routing(signal_layers) -clock $cts(tree_layers)
set reports $build/route_detail
file mkdir $reports

# DETAILED ROUTE
# The router follows the global routes that the stage before saved, and cures the antenna
# violations that bridges can cure.
route_in_detail $reports/drc.rpt
check_antennas -report_file $reports/antennas.txt

save_stage route_detail
