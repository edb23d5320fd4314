# SPARE CELLS
# The grid leaves input channel 1 and the coarse channel without an island, since their grid
# points lie within 10 um of a halo. The grade puts one in the middle of every channel that has
# none.
set spares(every_channel) 1

# CLOCK TREE
# The 512x32 read sets the grade, and its margin grows with the SRAM's lead, so the tree aims at
# the middle of 0.33 to 0.36 ns there.
set cts(sram_aim) {
    RM_IHPSG13_2P_512x32_c2_bm_bist 0.345
    RM_IHPSG13_2P_256x32_c2_bm_bist 0.27
}

# CLOCK TRIM
set clock_trim(sram_window) {
    RM_IHPSG13_2P_512x32_c2_bm_bist {0.330 0.360}
    RM_IHPSG13_2P_256x32_c2_bm_bist {0.255 0.295}
}

# TIE CELLS
# The grade's trial grouped seven tap-bank flops at x = 2316 to 2615 um with an input bank's
# tied pin at x = 20 um in one band, so one tie drove 2.3 mm of wire at 0.80 ns of transition.
# A group ends before a load more than 200 um from its first one.
set floorplan(tie_reach) 200.0

# The west half of the H-tree drives the input banks, the IDFT and the scheduler and arrived
# 0.05 ns ahead of the east half, so input bank 3 was the earliest sink. The trim may resize the
# H-tree's buffers above the earliest sinks.
set clock_trim(branches) 1
