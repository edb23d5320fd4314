# FLOORPLAN
# Sixteen macros of one size stand in three columns of pairs.
set floorplan(core_size) {2897.76 1436.40}  ;# frozen from the derivative's first synthesis and placement
set floorplan(arrangement) pair_columns

# SPARE CELLS
# The grade's islands, with one in every macro channel.
set spares(every_channel) 1

# TIE CELLS
set floorplan(tie_reach) 200.0

# CLOCK TREE
# Every macro stands in a new place on a tree of its own, so each is held to release 1.0's
# slowest SRAM clock pin. With tap bank 0 held to its own 0.0434 ns, the routed trim could not
# shrink its buffer, and its lead stayed at 0.303 ns.
set cts(sram_transition) {
    u_coarse.g_bank[0].u_ram 0.0493
    u_coarse.g_bank[1].u_ram 0.0493
    u_engine.g_tap[0].u_ram 0.0493
    u_engine.g_tap[1].u_ram 0.0493
    u_engine.g_tap[2].u_ram 0.0493
    u_engine.g_tap[3].u_ram 0.0493
    u_engine.g_tap[4].u_ram 0.0493
    u_engine.g_tap[5].u_ram 0.0493
    u_input.g_bank[0].u_ram 0.0493
    u_input.g_bank[1].u_ram 0.0493
    u_input.g_bank[2].u_ram 0.0493
    u_input.g_bank[3].u_ram 0.0493
    u_input.g_bank[4].u_ram 0.0493
    u_input.g_bank[5].u_ram 0.0493
    u_input.g_bank[6].u_ram 0.0493
    u_input.g_bank[7].u_ram 0.0493
}

# Sixteen capture groups behind their gates, as in the eight-tap derivative, so a late unit may
# take a net beside a full one.
set cts(trim_siblings) 1

# The first tree's trim stopped at a register spread of 0.324 ns with units 0.08 ns off the mean
# left alone, against a budget of 0.30 ns.
set cts(trim_tolerance) 0.05
set cts(trim_rounds) 6

# Routing took the leads 0.012 to 0.056 ns under the tree stage's estimate, against 0.011 ns in
# the base, and tap bank 4's buf_1 driver two steps out left 0.051 ns at its pins. The SRAM pin
# transition also bounds the routed trim, which at 0.046 ns could not shrink tap bank 0's buffer
# to bring its lead of 0.303 ns into its window.
set cts(sram_route_offset) {
    RM_IHPSG13_2P_512x32_c2_bm_bist 0.030
    RM_IHPSG13_2P_256x32_c2_bm_bist 0.018
}
set cts(sram_slew) 0.049

# Tap bank 1's driver reached 0.238 ns with a buf_16 on its H-tree net, went up a level to 0.369
# ns with a buf_1, and stepped out until its pins were too slow, still at 0.364 ns, 0.06 ns over
# the window. A smallest driver still long at its step back hangs below a buffer of its own.
set cts(sram_deepen_after_slew) 1

# CLOCK TRIM
set clock_trim(ends) 100
set clock_trim(trials) 60
set clock_trim(rounds) 6

# The trim took tap bank 5's own buffer and driver down to buf_8 within its bound of 0.049 ns,
# and the routes drawn again left that SRAM's pins at 0.050 ns and its lead at 0.235 ns, 0.027 ns
# under the trim's estimate. The way back to buf_16 moved tap bank 1 out of its window, and that
# round was undone. The trim keeps 0.003 ns for what routing adds, as in sfb and sfb_t8.
set clock_trim(sram_slew) 0.046

# TIMING REPAIR
# With the scan enable free, the setup repair on the global routes started at -1.259 ns and spent
# itself on paths from scan_en to the tap banks' SCE pins, which no mode times at the core clock,
# and left the func mode's worst path, the engine's sum into u_engine.g_pair[2], at -0.318 ns. The
# same repair with scan_en held low started at +0.503 ns and ended at +0.941 ns.
set repair(route_setup_func) 1

# ROUTING
# Detailed routing cured an antenna violation on the H-tree net clk_h4_5_net with a diode, its
# ninth load against the fanout limit of eight, so the level cures them by bridges alone.
set routing(antenna_bridges) 1

# Tap bank 1's lead came out of the trim at 0.311 ns, over the window, with its SRAM's pins at
# 0.047 ns, too near the bound for a smaller buffer there, so the buffers above its wrapper's
# registers are tried as well, up to three levels up. With the nearest level alone the trim left
# it at 0.302 ns, where every step of its own buffer, its driver and the cells just above its
# registers raised it or moved it by 0.14 ns, while the leaf buffer two levels above its write
# registers took it to 0.294 ns.
set clock_trim(wrapper_cells) 3
