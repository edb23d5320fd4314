# Woad-SFB

Woad-SFB is the nonuniform synthesis filter bank of a flexible-bandwidth satellite gateway
transmitter, one flat block (`woad_sfb`) in IHP SG13G2 at 120 MHz. Carriers of unequal bandwidth
arrive from the modulator on 64 narrow bins. A two-level tree of 8-branch polyphase synthesis banks,
served by one engine, merges them into a 60 MS/s composite band: level one builds coarse bins from
divided groups of narrow bins, and level two builds the composite band from eight coarse bins. A
register ring on its own clock loads the carrier plans, which change at a superframe strobe without
losing an output sample.

![Routed layout, run 9](runs/r09_routed.png)

The picture is the routed base block of release 1.1, run 9 ([runs/r09_power.rst](runs/r09_power.rst)),
at TAPS 6 with 11 SRAMs: input bins in the west, the tap banks in two columns, the output stage in
the south-east corner. The same run's record has the die coloured by unit and its routing
congestion.

## Releases

Release 1.1 cuts the block's power on the workload from 64.1 mW to 38.8 mW, with the same
function, ports, outline, floorplan, pins, macros, constraints and limits as release 1.0. Two
changes make the difference:

- Clock gates. Every register group of eight bits or more that holds its value in at least a
  quarter of the workload's cycles, and has a load condition, now takes its clock through a gate,
  in place of its data-path enable: 190 new gates, 207 in all. The output stage's result line
  shrinks from seven entries to four, since three were never read. The specification's clock
  section lists every gated group.
- The clock tree. Leaf trees are sized from their sinks, with the smallest buffers that meet the
  transition limit, in place of six levels of `buf_8` and `buf_16` below every tap, and a clock
  trim stage after routing sets the SRAMs' leads on the extracted block. The tree has 840 cells
  instead of 1,433.

Release 1.1 is commit 9712a54, tagged `v1.1`. Its release run (run 11,
[runs/r11_release.rst](runs/r11_release.rst)) built both revisions from a fresh clone with an
empty build folder and gave SIGNOFF PASS for both with `make signoff SIGNOFF_FLAGS=--release`, with
the same layouts, byte for byte, as runs 9 and 10. The record lists the SHA-256 of every hand-off
view.

Release 1.0 is commit dfb2346, tagged `v1.0`, and still builds from its tag (`git checkout v1.0`,
then `make signoff`). Its release run
(run 8, [runs/r08_release.rst](runs/r08_release.rst)) gave SIGNOFF PASS for both revisions from a
fresh clone, and its figures stand in the table below.

## Targets and results

The release 1.1 figures of the base revision come from the whole sign-off run of run 9, on the
layout that the flow of commit 8d9d400 builds from the RTL. The ECO revision's come from run 10
on that base, with the flow of commit a6af6f5, which builds the same base layout. The release
run of commit 9712a54 (run 11) rebuilt both layouts byte for byte, and its figures agree with
these. Release 1.0's come from its runs 6 and 7.

| Target | Limit | Release 1.0 | Release 1.1, base | Release 1.1, ECO |
|---|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (run 11) |
| Power, typical corner, workload (`power_mw`) | at most 50 mW | 64.1 mW | 38.8 mW | 38.8 mW |
| Clock tree cells (buffers and gates) | at most 750 | 1,433 | 840, missed | unchanged |
| Placed standard cells | at most 35,700 | 36,400 | 34,417 | 34,417 (33 moved) |
| Setup, slow corner, `func` | not below +0.8 ns | +0.919 ns | +1.076 ns | +1.076 ns |
| Hold, fast corner, `func` and `shift` | at least +0.05 ns | +0.063 ns | +0.062 ns | +0.062 ns |
| Hold, slow corner | 0 ns, 50 ps uncertainty | +0.160 ns | +0.194 ns | +0.194 ns |
| Clock insertion, `clk`, slow, every sink | at most 3.0 ns | 2.227 ns | 2.073 ns | unchanged |
| Clock skew, `clk`, slow, every sink | at most 0.6 ns | 0.438 ns | 0.538 ns | unchanged |
| SRAM lead, slow, 512x32 and 256x32 | at least 0.30 ns; 0.25 to 0.30 ns | 0.256 to 0.299 ns; 0.245 to 0.291 ns | 0.316 to 0.336 ns; 0.264 to 0.276 ns | unchanged |
| Modulator bus input delay | 3.3 ns base, 4.2 ns ECO | met, +3.597 ns | met, +3.354 ns | met, +2.454 ns |
| DAC bus output delay | 3.0 ns base, 3.8 ns ECO | met, +3.753 ns | met, +3.729 ns | met, +2.941 ns |
| Latency, both levels | at most 52 cycles | 46 cycles | 46 cycles | unchanged |
| Cycles per composite sample | 2.0 | 2.0 | 2.0 (6,768 cycles, 3,384 samples) | unchanged |
| SRAM macros | 11 to 15 (TAPS 6 to 10) | 11 (TAPS 6) | 11 | 11 |
| Utilization | 52% at first placement | 52.4% | 51.4% | unchanged |
| Die | 2:1 at 52%, fixed at freeze | 2751.84 x 1375.92 um | unchanged | unchanged |
| Static IR drop | at most 3% per rail | 0.11% `VDD`, 0.08% `VSS` | 0.06%, 0.07% | 0.06%, 0.07% |
| DRC, LVS | clean, no waiver | clean, clean | clean, clean | clean, clean |
| Coverage, lines and branches | 90% each | 99.7%, 98.9% | 99.7%, 98.9% | same RTL and bench |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | 29 of 30, 18 of 20 | 30 of 30, 19 of 20 with the `gaps` run |

The power split of release 1.1 is 5.65 mW clock network, 13.68 mW registers, 7.86 mW logic and
11.65 mW SRAMs, against 21.95, 21.91, 8.02 and 12.26 mW in release 1.0 (`make power-split`). The
port slacks of release 1.1 are the worst of each bus at the slow corner in the hand-off check's
top-level timing of the block's own views; release 1.0's are the sign-off's. Insertion, skew and
the SRAM leads come from the project's clock check over every sink; at the fast corner `clk`
has 0.918 ns and 0.259 ns. Release 1.0's leads are that check run on its routed block afterwards,
which it did not yet hold to these windows. The hold repair placed 623 delay cells (646 in
release 1.0), 619 of them on SRAM inputs (`make delay-cells`).

## Status

Closed:

- Release 1.1 of the base revision signed off (run 9): SIGNOFF PASS with the power goal met, and
  the project's checks pass on the routed layout (floorplan and scan targets, the clock check with
  the SRAM leads and pin transitions, scan shift through all eight chains, the four-state reset
  check, the clock gate check, the hand-off views).
- The ECO revision of release 1.1 (run 10), on the same base: every check of the sign-off command
  passed, `ir`, `drc` and `lvs` in a run of their own and the rest in one run with `--record`, and
  the ECO's own checks pass (change check, pin order, clock check, scan shift, four-state check,
  hand-off views).
- Release 1.1 (run 11): SIGNOFF PASS for both revisions from a fresh clone and an empty build
  folder, with `--release`.
- The power estimate before the RTL change (`scripts/hold_shares.py`, `scripts/power_estimate.py`):
  44.8 mW for the gates as built, 5.2 mW under the goal; run 9 measured 38.8 mW.
- Specification, interface, review table (findings R1 to R15), floorplan, pin order and
  integration notes (`doc/`), the bit-exact model (`model/`) and its generated cases (`tests/cases/`).
- The RTL at TAPS 6 (`rtl/`) with its locked self-checking testbench (`tb/sfb_tb.sv`,
  `tb/sfb_tb_pkg.sv`) and the clock gate check beside it (`tb/sfb_gate_check.sv`).
- Constraints for `func` and `shift` (`constraints/`), and the flow from synthesis to GDS with
  scan, power grid, own clock tree, clock trim, repair, routing, a hold repair on the extracted
  routes, and fill (`flow/`, `Makefile`).
- The block is flat, so no flat-timing script across a hierarchy is needed.

Open:

- The clock tree has 840 cells against the target of 750. Its 633 buffers are fewer than the
  plan priced, but the gating rule gave 190 new gates where the plan counted 64, and every gate is
  a tree cell. Under the fanout limit of eight, a count on the routed layout puts the least tree
  for these gates at 706 cells before any level above the leaves, SRAM driver or buffer for a
  gate's weak output (run 9's record). This stands in `signoff/pending` under the project's own
  key.
- Four SRAMs' clock pins are 0.4 to 3.7 ps slower than in release 1.0 (the coarse buffer and tap
  banks 0, 2 and 3), each within release 1.0's slowest pin. The clock check lists them. The SRAM
  reads keep +1.076 ns of setup (+0.919 ns in release 1.0).
- Two mutants in the new pointer gates survive the twelve runs of the testbench (29 of 30 and 18 of
  20 caught, above the bars). The `gaps` run, which the sign-off command takes as an extra bench,
  catches both (run 10), but a release run counts the twelve runs alone. One mutant in the ring
  survives as in release 1.0. See [doc/verification.rst](doc/verification.rst), which also lists
  what the bench does not check.
- The placed cell count is 8% over the 32,000 of the requirements at the smallest TAPS, with no
  cell added or cut to move it.
- The timing models leave out the resets' 8 ns bounds and the crossings' maximum delays. The
  integration notes give the constraints that the top level must write for them; those were not
  run at a top level. The shift mode has no model.
- The sign-off command checks DRC without the density rules and treats the SRAMs as black boxes
  in DRC and LVS, and its RTL check rests on random cycles for 162 of 16,305 compare points (the
  equivalence check proves the netlists in full). These are the command's own notes.
- The clock check on estimated wires at the tree stage reads 0.609 ns of skew; only the routed
  figure is held to the limit.

## Use

The project needs the sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, the open
flow's IHP platform in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, ImageMagick (for the
pictures) and Python 3 with NumPy and pytest. Only SIGNOFF PASS from the sign-off command counts
as signed off. The synthesis, layout, simulation and equivalence tools, and which step each runs, are
listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, the model's tests,
the flow through global placement with its checks, the floorplan and scan check (and its failing
case), the hand-off check's failing case, the four-state checks, the clock gate check and its
failing case, the failing cases of the clock check, the delay-cell count and the power split, the
equivalence proof of the placed netlist, and the early sign-off of the placed design. `build/` is scratch space and is
never committed.

Other targets:

| Target | What it does |
|---|---|
| `make gds` | the base revision from the RTL to its GDS, one checkpoint a stage |
| `make handoff` | the base revision's hand-off views (GDS, abstract, timing models, netlist, SPEF, SDC) |
| `make eco`, `make eco-handoff` | the ECO revision and its views |
| `make check-handoff`, `make check-eco-handoff` | each revision's views read in a one-instance top at every corner, with its abstract held to the final DEF |
| `make check-timing-model`, `make check-eco-timing-model` | each port's model arcs against the routed block at the slow and fast corners |
| `make signoff` | both revisions from a clean checkout to GDS, the project's checks, the hand-off views and their checks, and the sign-off command on each (`SIGNOFF_FLAGS=--release` for a release) |
| `make check-floorplan`, `make check-clock-tree`, `make scan-shift`, `make equivalence` | single checks |
| `make pictures` | the routed base block with its cells coloured by unit, and its global-route congestion, as PNGs in `build/sfb/final/` |
| `make power-split` | the sign-off power table split into clock network, registers, combinational logic and SRAMs (`POWER_TABLE=` another table) |
| `make eco-checks`, `make check-eco-changes` | the ECO layout's checks, and the cells that the ECO changed |
| `make gate-check` | the workload with a checker that holds every new clock gate's pulses to the model's loads |
| `make delay-cells` | the routed netlist's delay cells by class of path (`DELAY_NETLIST=` another netlist) |
| `make clock-power` | a stage's power by group at the typical corner on placement wires (`POWER_STAGE=`, `POWER_ACTIVITY=`) |
| `python3 scripts/hold_shares.py`, `python3 scripts/power_estimate.py --table T` | each register group's hold share on the workload, and the power estimate from a sign-off power table |

Cases are regenerated with `python3 model/gen_cases.py`.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan as specified, with arithmetic,
  scheduling, swaps, latency, clocks and crossings.
- [doc/interface.rst](doc/interface.rst): ports, the register ring and its registers, resets and
  what happens when requests meet.
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each.
- [doc/floorplan.rst](doc/floorplan.rst), [doc/pin_order.rst](doc/pin_order.rst): floorplan,
  channels, grid and the pin order of both revisions.
- [doc/integration.rst](doc/integration.rst): views, supplies, clocks and port budgets for the top
  level.
- [doc/model.rst](doc/model.rst), [doc/verification.rst](doc/verification.rst): the model and the
  test plan.
- [runs/runs.rst](runs/runs.rst): the runs and their records.
