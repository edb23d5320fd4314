# HOLD REPAIR AFTER ROUTING
# Pads only the ends below the margin. Without -hold_missed_only the router also pads ends that
# already meet it, which took 320 buffers for one failing end on the run 6 layout.
proc repair_missed_hold {margin} {
    repair_timing -hold -hold_margin $margin -hold_missed_only
}
