# DESIGN
set design(top) woad_sfb
set design(threads) 8
set design(site) CoreSite
set design(sram_masters) {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}

# TIMING
set timing(corners) {slow slow_1p08V_125C slow_1p08V_125C fast fast_1p32V_m40C fast_1p32V_m55C}
set timing(rc_scale) {slow 1.1 fast 0.9}
set timing(extraction_scale) {slow 1.12 typ 1.0 fast 0.88}   ;# capacitance of the sign-off's extraction corners over the extracted value

# FLOORPLAN
set floorplan(utilization) 0.52
set floorplan(aspect) 2.0                 ;# die width over height
set floorplan(core_margin) 10.0           ;# die edge to core edge at least, um
set floorplan(core_size) {2731.68 1353.24}  ;# frozen at RTL freeze; {} derives it from synthesis

# Cells that placement adds to the synthesized netlist, priced by the masters that carry them
set floorplan(tie_master) sg13g2_tiehi
set floorplan(tie_loads) 8
set floorplan(tie_reach) 0                ;# um from a placed tie group's first load to any other, 0 for no limit
set floorplan(hold_master) sg13g2_dlygate4sd3_1
set floorplan(hold_cells_per_sram_input) 2
set floorplan(tree_master) sg13g2_buf_4
set floorplan(tree_fanout) 8
set floorplan(repair_share) 0.05          ;# sizing and buffering in repair, over the logic

set floorplan(halo) 10.0                  ;# around every macro
set floorplan(east_clearance) 50.0        ;# east tap column to the core's east edge
set floorplan(input_channel) 80.0         ;# between the pins of IB0 and IB1, IB2 and IB3
set floorplan(tap_channel) 160.0          ;# between the pins of a tap pair
set floorplan(coarse_channel) 80.0        ;# between the back of the west tap column and CB
set floorplan(pair_gap) 20.0              ;# back to back between two pairs
set floorplan(adder_share) 0.25           ;# final-adder channel's share of the free width
set floorplan(arrangement) tap_columns    ;# input, west tap and east tap columns; pair_columns for 8 input and 2 coarse banks
# Registers whose cells, with the logic in front of them, size the channels between pair columns
set floorplan(idft_units) {u_idft. u_scheduler. u_input.g_bin u_input.fifo_ u_input.round_ u_input.port_ u_coarse.coarse_ u_coarse.fill_ u_coarse.write_pointer_}
set floorplan(adder_units) {u_engine.total_ u_engine.result_}
set floorplan(mouth_depth) 20.0           ;# partial blockage at a channel's open end
set floorplan(mouth_density) 50           ;# percent of the sites that placement may fill there
set floorplan(ring_width) 200.0           ;# ring_clk corner west of the input capture, um

# ECO window on the southern half of the east edge, free of pins, blockages and halos
set floorplan(eco_window_depth) 50.0      ;# from the die's east edge, um

# PINS
set pins(order_file) flow/pin_order.txt
set pins(vertical_layer) Metal2
set pins(horizontal_layer) Metal3
set pins(pitch) 9.6

# TRACKS AND LAYERS
set tracks(layers) {Metal1 Metal2 Metal3 Metal4 Metal5}
set tracks(x_pitch) 0.48
set tracks(y_pitch) 0.42
set routing(signal_layers) Metal2-Metal5

# POWER GRID
set pdn(rail_width) 0.44
set pdn(strap_layer) TopMetal1
set pdn(strap_width) 6.0
set pdn(strap_pitch) 100.0
set pdn(window_clearance) 2.0             ;# last strap's edge to the ECO window, um
set pdn(macro_strap_width) 2.0
set pdn(macro_strap_pitch) 20.0

# SCAN
set scan(twins) {sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1 sg13g2_dfrbp_1 sg13g2_sdfrbp_1}
set scan(chains) 8
set scan(ring_chain) 7
set scan(band) 30.0                       ;# serpentine band height inside a chain's strip, um
set scan(port_buffer) sg13g2_buf_2

# PLACEMENT
set place(density) 0.60
set place(setup_margin) 0.0

# SPARE CELLS
# Islands on a grid of columns by rows over the core, placed before global placement. An island
# holds what a late change of function takes, and the ring's island two flops on ring_clk more.
set spares(columns) 8
set spares(rows) 7
set spares(width) 40.0                   ;# widest row of an island, um
set spares(clearance) 10.0               ;# island to a halo, a blockage or the ECO window, um
set spares(mix) {
    flop sg13g2_sdfrbp_1 2
    inv sg13g2_inv_1 1
    nand2 sg13g2_nand2_1 1
    nor2 sg13g2_nor2_1 1
    and2 sg13g2_and2_1 1
    or2 sg13g2_or2_1 1
    nor2b sg13g2_nor2b_1 1
    mux2 sg13g2_mux2_1 1
    a21o sg13g2_a21o_1 1
    buf sg13g2_buf_4 1
    delay sg13g2_dlygate4sd3_1 1
}
set spares(ring_mix) {ring_flop sg13g2_sdfrbp_1 2}
set spares(every_channel) 0              ;# an island in each macro channel that the grid misses

# CLOCK TREE
set cts(tree_layers) Metal4-Metal5       ;# trunk, H-tree and leaf buffers; register nets route with the signals
set cts(levels) 4                        ;# H-tree levels below the centre, 16 leaf regions
set cts(buffer_distance) 400.0
set cts(entry_depth) 10.0                ;# first trunk buffer above the core's south edge, um
set cts(macro_clearance) 5.0             ;# tree buffers to a macro's halo, um
set cts(tree_buffer) sg13g2_buf_16
set cts(leaf_masters) {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}   ;# smallest first
set cts(leaf_slew) 0.20                  ;# at a leaf buffer's loads at the slow corner, ns; about 0.13 ns at typical
set cts(clock_gate) sg13g2_slgcp_1
set cts(gate_stages) 1                   ;# a clock gate's delay in buffer levels
set cts(gate_slew) 0.21                  ;# at a gate's registers at the slow corner, ns, over which it gets a buffer
set cts(gate_drive) 3                    ;# buffers that a gate drives beside it
set cts(region_least) 10                 ;# items below which a leaf region joins its neighbour
set cts(balance_tolerance) 0.03          ;# ns
set cts(balance_rounds) 2
set cts(trim_tolerance) 0.08             ;# ns, about half a buffer level at slow
set cts(trim_rounds) 4
# A trim move stays only where it brings its registers this much nearer their clock's mean, ns.
# Routing moves a group by up to about 0.08 ns against the tree stage's estimate, so a move that
# overshoots and barely improves ends up at the far end of the spread.
set cts(trim_gain) 0.04
set cts(trim_siblings) 0                 ;# a late unit may also move to a net beside the one above, or two up
set cts(layer_capacitance) {Metal5 1.5}  ;# routed clock wires over the platform's value
# An SRAM's own buffer, the level of the region's tree that drives it and the driver between
# them, if any, for its lead over the registers of its wrapper at the slow corner. The driver's
# size is set by the lead, from the smallest up.
set cts(sram_lead) {
    RM_IHPSG13_2P_512x32_c2_bm_bist {sg13g2_buf_16 4 sg13g2_buf_1}
    RM_IHPSG13_2P_256x32_c2_bm_bist {sg13g2_buf_16 4 sg13g2_buf_1}
}
set cts(sram_window) {
    RM_IHPSG13_2P_512x32_c2_bm_bist {0.30 1.0}
    RM_IHPSG13_2P_256x32_c2_bm_bist {0.25 0.30}
}
set cts(sram_aim) {
    RM_IHPSG13_2P_512x32_c2_bm_bist 0.31
    RM_IHPSG13_2P_256x32_c2_bm_bist 0.27
}
# With the Metal5 estimate raised, routing still took the leads 0.011 ns lower on average, and by
# up to 0.030 ns (from 0.011 higher). The loop aims above by the largest drop where only the floor
# binds, and by the mean where the window binds on both sides.
set cts(sram_route_offset) {
    RM_IHPSG13_2P_512x32_c2_bm_bist 0.030
    RM_IHPSG13_2P_256x32_c2_bm_bist 0.011
}
# Transition at each SRAM's clock pins at the slow corner in release 1.0's routed block, as the
# clock check measured it there. An SRAM's clock may be no slower, so that its access time does
# not grow.
set cts(sram_transition) {
    u_coarse.u_ram 0.0462
    u_engine.g_tap[0].u_ram 0.0434
    u_engine.g_tap[1].u_ram 0.0448
    u_engine.g_tap[2].u_ram 0.0428
    u_engine.g_tap[3].u_ram 0.0443
    u_engine.g_tap[4].u_ram 0.0493
    u_engine.g_tap[5].u_ram 0.0446
    u_input.g_bank[0].u_ram 0.0430
    u_input.g_bank[1].u_ram 0.0450
    u_input.g_bank[2].u_ram 0.0436
    u_input.g_bank[3].u_ram 0.0434
}
set cts(sram_steps) 10                   ;# steps of a driver from its SRAM's buffer towards the tap
set cts(sram_reach) 1.0                  ;# share of the way to the tap that the last step reaches
set cts(sram_reach_slack) 0.015          ;# lead off its aim, ns, beyond which a driver changes nets
set cts(sram_slew) 0.053                 ;# at an SRAM's clock pins at the slow corner, ns, on estimated wires
set cts(sram_buffer_least) sg13g2_buf_8  ;# release 1.0's SRAM buffer, the smallest that the clock trim leaves
# A driver stepped back from a step whose pins were too slow may also go back to the best setting
# tried on another net or size (1), or stay at the step back (0).
set cts(sram_back_to_best) 0
set cts(sram_deepen_after_slew) 0        ;# a smallest driver still long at that step back hangs below a buffer of its own
set cts(leaf_buffers) {sg13g2_buf_8 sg13g2_buf_16}   ;# reset tree, from the pins up, the last for all above
set cts(fanout) 8                        ;# the library's fanout limit binds clock nets too
set cts(fill) 0.8                        ;# share of the fanout limit that a cluster of the reset tree is planned to use
set cts(split_slack) 0.5                 ;# a halving may move its cut this share off the middle count

# CLOCK TRIM
# Resizes of the routed tree's cells, judged on extracted parasitics. The SRAM windows lie
# 0.005 ns inside the clock check's. The 512x32 window has a ceiling that the check does not
# have, since a longer lead makes those SRAMs the earliest sinks. With a ceiling of 0.325 ns the
# trim took input bank 3 of the derivative from 0.339 to 0.294 ns, and input bank 1 of the base
# with spares from 0.340 to 0.279 ns, below the floor, so the ceiling is 0.345 ns. The routes
# drawn again after a resize left the coarse buffer's lead 0.006 ns under the trim's estimate,
# at 0.300 ns against a floor of 0.305 ns, so the 512x32 floor keeps 0.010 ns.
set clock_trim(sram_window) {
    RM_IHPSG13_2P_512x32_c2_bm_bist {0.310 0.345}
    RM_IHPSG13_2P_256x32_c2_bm_bist {0.255 0.295}
}
set clock_trim(skew) 0.57                ;# all sinks at slow, ns; the check allows 0.6
set clock_trim(fast_skew) 0.58           ;# all sinks at fast, ns
set clock_trim(slew) 0.21                ;# at clock pins at slow, ns; 0.15 ns at typical
# A resize may not take an SRAM's clock pins above release 1.0's slowest transition (0.0493 ns),
# which the clock check holds every SRAM to. The tree's own bound on estimated wires is looser.
set clock_trim(sram_slew) 0.049
set clock_trim(rounds) 4
set clock_trim(trials) 30                ;# groups of cells tried in a round
set clock_trim(centring) 0.008           ;# lead off the middle of its window, ns, beyond which its SRAM's cells are tried
set clock_trim(ends) 8                   ;# sinks at each end of the spread whose cells are tried
set clock_trim(gain) 0.002               ;# least drop of the cost for a resize to stand
set clock_trim(branches) 0               ;# the H-tree's buffers above the earliest sinks may shrink
set clock_trim(branch_least) sg13g2_buf_4
set clock_trim(wrapper_cells) 0          ;# the buffers above a wrapper's registers are tried for a lead outside its window

# TIMING REPAIR
set repair(setup_margin) 0.05
set repair(hold_margin) 0.1
set repair(reset_levels) 4               ;# buffers between the core reset's mux and its pins
set repair(routed_hold_margin) 0.07      ;# hold target of 0.05 ns plus the 0.015 ns by which the flow's extraction reads optimistic, rounded up
set repair(route_setup_func) 0           ;# the setup repair on the global routes holds the scan enable low, as the func mode does

# ROUTING
set routing(adjustments) {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set routing(diode) sg13g2_antennanp
set routing(antenna_margin) 10            ;# percent below the allowed ratios
set routing(antenna_bridges) 0            ;# detailed routing cures antenna violations by metal bridges alone, with no diode
set routing(iterations) 64
set routing(setup_reach) 0.1              ;# worst slack on the global routes that routing may start on, ns
set routing(hold_reach) 0.05

# FINAL
set final(fillers) {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
# A channel-mouth blockage that the ECO window cuts to a sliver leaves sites empty beside it, and
# the fill then leaves NWell notches (NW.b). Blockages narrower than a site are dropped before the
# fill: the derivative's 0.32 um sliver left two sites empty in 42 rows, the base's is 0.08 um.
set final(sliver_width) 0.48             ;# um

# LEVEL
# A derivative's own values, which replace the ones above.
if {[info exists ::env(FLOW_LEVEL_SETTINGS)] && $::env(FLOW_LEVEL_SETTINGS) ne ""} {
    source $::env(FLOW_LEVEL_SETTINGS)
}
