kind = "block"
kit = "ihp-sg13g2"
cells = 77000                   # twice the derivative's estimate of 38,500 placed cells

[limits]
# The block's share of the 3% per rail: the top level's grid takes the rest (about 2.8%), as the
# integration notes give it, because the drops add.
ir_drop_pct = 0.2

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 6.5              # under one core period at 150 MHz

# CLOCKS
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.25]

# PORTS
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

[[timing.port]]
name = ["in_*"]                 # credit return on the modulator bus
modes = ["func"]
output_ns = [0.0, 3.3]

# Modulator and DAC buses. Shift mode is matched above, so this binds in func only. It has
# no modes so that a revision's own, tighter bus budgets take precedence over it.
[[timing.port]]
name = ["*"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.0]
driver = "sg13g2_buf_4"
load_ff = 20

# THROUGHPUT AND LATENCY
[[goal]]
figure = "cycles_per_output"
value = "bench_window_cycles / bench_output_samples"
max = 2.0

[[goal]]
figure = "bench_latency_cycles"
max = 52

# OUTLINE
# The derivative's own 2:1 die at 52% starting utilization, about 2,915 x 1,458 um, held to a
# band until its first synthesis and placement freeze it.
[[goal]]
figure = "die_area_um2"
min = 4100000
max = 4400000

# POWER
# Typical corner, on the workload run: the base's 50 mW at 120 MHz, at the same energy per
# composite sample at 150 MHz.
[[goal]]
figure = "power_mw"
max = 62.5
