# RING TO CORE
# The ring's request and status acknowledge reach the core through two-stage synchronizers, and
# the staged plan is held stable while the synchronized request qualifies it. The bound keeps the
# skew of the held bits well inside the two core cycles before capture, and hold is not checked.
# It stays under one core period at every level.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# CORE TO RING
# The core's acknowledge and status request cross the same way through synchronizers on
# ring_clk, with the status word held until the ring has acknowledged it.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
