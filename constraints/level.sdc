# CORE PERIOD AND CROSSING BOUND
# A speed grade sets both in the environment. Without them the constraints are those of the
# 120 MHz base, whose crossings keep 8.0 ns.
set core_period 8.333
if {[info exists ::env(SFB_CORE_PERIOD)]} {
    set core_period $::env(SFB_CORE_PERIOD)
}
set crossing_bound 8.0
if {[info exists ::env(SFB_CROSSING_BOUND)]} {
    set crossing_bound $::env(SFB_CROSSING_BOUND)
}
