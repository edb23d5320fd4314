# CLOCK TRIM
# Tap bank 5's lead came out of routing at 0.245 ns with a buf_1 driver and at 0.300 ns with the
# buf_2 that the trim chose, over the window, so the buffers above its wrapper's registers are
# tried as well.
set clock_trim(wrapper_cells) 1

# The trim took input bank 2's own buffer down to buf_8 within its bound of 0.049 ns, and the
# routes drawn again after it left that SRAM's pins at 0.0497 ns, over release 1.0's slowest
# transition of 0.0493 ns. The trim keeps 0.003 ns for what routing adds, as in sfb_t8.
set clock_trim(sram_slew) 0.046
