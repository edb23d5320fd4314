# CLOCK TRIM
# Tap bank 5's lead came out of routing at 0.245 ns with a buf_1 driver and at 0.300 ns with the
# buf_2 that the trim chose, over the window, so the buffers above its wrapper's registers are
# tried as well.
set clock_trim(wrapper_cells) 1
