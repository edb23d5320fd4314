# The grade's grid and straps are those of sfb, so the top feeds it at the same points.
include = ["signoff/sfb_135.limits.toml", "signoff/sfb.feeds.toml"]
design = "designs/sfb_135.json"
patience = 3

# EXTRA BENCHES
# The testbench on a case that pauses after each bin's first two samples, so that the port
# register holds every bin in cycles with no store, which the pointer gates' enables must ignore.
[[extra_bench]]
top = "sfb_tb"
files = ["tb/sfb_tb_pkg.sv", "tb/sfb_tb.sv"]
plusargs = ["+test=gaps +case=gaps"]

# The testbench on seventeen cases of the node scheduler. Four hold a node's samples back until
# the round that reads them could be claimed (a start at the carriers' own rate and one at full
# bus rate, superframe boundaries, a swap to the same plan), two swap away from a plan whose level
# two waits for an unfed source, and ten start at the carriers' rate: two nodes whose rounds
# never meet and a node and a wide carrier that never meet, each run as a latency test against 52
# cycles, two and seven nodes on one phase, node after node and then bin by bin, seven nodes with
# a wide carrier on one phase, in one order and in a new order each period, four and seven nodes
# on one phase with a wide carrier that starts later on a phase inside their burst, three nodes
# with two wide carriers on phases of their own, and two nodes with a wide carrier that starts
# last, on each coarse bin in turn; and one has two nodes with different bins due in the same
# level-one slot, the higher index at the lower lead.
[[extra_bench]]
top = "sfb_tb"
files = ["tb/sfb_tb_pkg.sv", "tb/sfb_tb.sv"]
plusargs = [
    "+test=sched_start_rate +case=sched/start_rate",
    "+test=sched_boundary +case=sched/boundary",
    "+test=sched_same_plan +case=sched/same_plan",
    "+test=sched_start_full +case=sched/start_full",
    "+test=sched_swap_unstarted +case=sched/swap_unstarted",
    "+test=sched_swap_unstarted_node +case=sched/swap_unstarted_node",
    "+test=latency +case=sched/latency_nodes",
    "+test=sched_start_phase +case=sched/start_phase",
    "+test=sched_start_unrelated +case=sched/start_unrelated",
    "+test=sched_start_wide +case=sched/start_wide",
    "+test=sched_start_pair +case=sched/start_pair",
    "+test=sched_start_seven +case=sched/start_seven",
    "+test=latency +case=sched/latency_wide",
    "+test=sched_start_seven_wide +case=sched/start_seven_wide",
    "+test=sched_start_wide_late +case=sched/start_wide_late",
    "+test=sched_start_seven_late +case=sched/start_seven_late",
    "+test=sched_due_order +case=sched/due_order",
]

# The status bench: STATUS bit 9 and the revision in bits 31:28, revision 0 here.
[[extra_bench]]
top = "sfb_status_tb"
files = ["tb/sfb_tb_pkg.sv", "tb/sfb_status_tb.sv"]
plusargs = ["+test=all +revision=0"]

[vars]
build = "build/sfb_135"         # -D build=FOLDER judges another build of the flow

[files]
synth = "$build/synth/woad_sfb.v"
def = "$build/final/woad_sfb.def"
gds = "$build/final/woad_sfb.gds"

# The grade's core period and crossing bound, as the Makefile gives them to the flow
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { SFB_CORE_PERIOD = "7.407", SFB_CROSSING_BOUND = "7.0" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { SFB_CORE_PERIOD = "7.407", SFB_CROSSING_BOUND = "7.0" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for their scan twins after the floorplan and stitched into eight chains after global placement; the RTL ties scan_out low"

# CROSSINGS
# Each four-phase transfer between clk and ring_clk has one two-stage synchronizer for each of
# its request and acknowledge.
[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_command_request_q"]
to = ["u_ring.u_command_request_sync.stage_q"]
reason = "plan transfer request from the ring to the core, through u_ring.u_command_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_command_acknowledge_q"]
to = ["u_ring.u_command_acknowledge_sync.stage_q"]
reason = "plan transfer acknowledge from the core back to the ring, through u_ring.u_command_acknowledge_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.core_status_request_q"]
to = ["u_ring.u_status_request_sync.stage_q"]
reason = "status transfer request from the core to the ring, through u_ring.u_status_request_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring.ring_status_acknowledge_q"]
to = ["u_ring.u_status_acknowledge_sync.stage_q"]
reason = "status transfer acknowledge from the ring back to the core, through u_ring.u_status_acknowledge_sync"

# The staged plan and the status word are held stable while their synchronized request
# enables the capture on the other clock.
[[crossing]]
scheme = "qualified"
from = ["u_ring.staged_command_q", "u_ring.staged_divided_q", "u_ring.staged_enabled_high_q", "u_ring.staged_enabled_low_q"]
to = ["u_ring.command_capture_q"]
reason = "held plan, captured on clk through the clock gate that the synchronized command request enables"

[[crossing]]
scheme = "qualified"
from = ["u_ring.status_hold_q"]
to = ["u_ring.status_capture_q"]
reason = "held status word, captured on ring_clk when the synchronized status request rises"

# Each reset asserts at any time and is released through its own synchronizer. In the shift
# mode the tester holds both resets released, which the constraints of that mode state.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.stage_q"]
modes = ["func"]
reason = "core reset, released through u_core_reset"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage_q"]
modes = ["func"]
reason = "ring reset, released through u_ring_reset"

[[crossing]]
scheme = "static"
from = ["scan_mode"]
reason = "test mode, set before a test and held through it"

# POWER
# The top level feeds the block's TopMetal1 straps where its own TopMetal2 straps cross them,
# as the integration notes state; the points are generated from the final DEF.
[power]
mode = "func"
workload = "+test=workload +case=workload"
