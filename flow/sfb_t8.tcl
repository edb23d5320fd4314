# FLOORPLAN
set floorplan(core_size) {2897.76 1436.40}  ;# frozen from the derivative's first synthesis and placement

# SPARE CELLS
# The derivative stays as released, without spares.
set spares(columns) 0

# CLOCK TREE
# Taps 6 and 7 had no clock in release 1.0, so their pins are held to release 1.0's slowest.
set cts(sram_transition) {
    u_coarse.u_ram 0.0462
    u_engine.g_tap[0].u_ram 0.0434
    u_engine.g_tap[1].u_ram 0.0448
    u_engine.g_tap[2].u_ram 0.0428
    u_engine.g_tap[3].u_ram 0.0443
    u_engine.g_tap[4].u_ram 0.0493
    u_engine.g_tap[5].u_ram 0.0446
    u_engine.g_tap[6].u_ram 0.0493
    u_engine.g_tap[7].u_ram 0.0493
    u_input.g_bank[0].u_ram 0.0430
    u_input.g_bank[1].u_ram 0.0450
    u_input.g_bank[2].u_ram 0.0436
    u_input.g_bank[3].u_ram 0.0434
}

# Tap bank 6's driver went up to an H-tree net from a lead of 0.255 ns at a buf_16 beside its
# buffer, came out at 0.344 ns, and stepped back from a slow step there, 0.05 ns above the window.
set cts(sram_back_to_best) 1

# The capture gates of taps 3 to 5 and 7 stood under full nets and arrived 0.18 to 0.26 ns late
# at the tree stage, so a late unit may take a net beside the full one.
set cts(trim_siblings) 1

# CLOCK TRIM
# The latest end of the routed spread is the read capture of four tap banks, 96 registers behind
# their gates, so the trim tries the cells above the latest and earliest 100 sinks, not 8, and
# more groups a round. Their gates' beside buffers shrink, which lightens the gate.
set clock_trim(ends) 100
set clock_trim(trials) 60
set clock_trim(rounds) 6

# The derivative stays as released, with the 512x32 floor of 0.305 ns.
set clock_trim(sram_window) {
    RM_IHPSG13_2P_512x32_c2_bm_bist {0.305 0.345}
    RM_IHPSG13_2P_256x32_c2_bm_bist {0.255 0.295}
}

# The north-west branch of the H-tree drives a single buffer at its second and third levels and
# arrived 0.04 to 0.10 ns ahead of the others at its last level, so input banks 0 and 1 were the
# earliest sinks. The trim may resize the H-tree's buffers above the earliest sinks.
set clock_trim(branches) 1

# Tap bank 6's lead came out of routing at 0.245 ns, and no size above its SRAM raised it, while
# a smaller buffer above its write and capture registers raised it by 0.002 to 0.004 ns each.
set clock_trim(wrapper_cells) 1

# The routes drawn again after the trim took tap bank 3's pins, under its own buffer shrunk to
# buf_8, to 0.0499 ns with the trim's bound at 0.049 ns and to 0.0501 ns with it at 0.048 ns, over
# release 1.0's slowest transition of 0.0493 ns. The trim keeps 0.003 ns for what routing adds.
set clock_trim(sram_slew) 0.046

# TIMING REPAIR
# Sign-off read the output stage's shift paths into the delay line 0.035 ns worse at hold than the
# flow's extraction, against 0.015 ns in the base, since their capture clock runs 300 um of leaf
# wire to the delay line's gate. The last hold repair pads the ends below 0.09 ns.
set repair(routed_hold_margin) 0.09

# ROUTING
# Detailed routing cured an antenna violation on the H-tree net clk_h4_7_net with a diode, its
# ninth load against the fanout limit of eight, so the level cures them by bridges alone.
set routing(antenna_bridges) 1
