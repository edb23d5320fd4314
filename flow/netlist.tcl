source flow/load.tcl
load_stage $::env(FLOW_NETLIST_STAGE)
write_verilog $::env(FLOW_NETLIST)
