# Woad-SFB

Woad-SFB is the nonuniform synthesis filter bank of a flexible-bandwidth satellite gateway
transmitter, one flat block (`woad_sfb`) in IHP SG13G2 at 120 MHz. Carriers of unequal bandwidth
arrive from the modulator on 64 narrow bins. A two-level tree of 8-branch polyphase synthesis banks,
served by one engine, merges them into a 60 MS/s composite band: level one builds coarse bins from
divided groups of narrow bins, and level two builds the composite band from eight coarse bins. A
register ring on its own clock loads the carrier plans, which change at a superframe strobe without
losing an output sample.

![Routed layout, run 6](runs/r06_routed.png)

The picture is the routed block of run 6 ([runs/r06_hold.rst](runs/r06_hold.rst)), at TAPS 6
with 11 SRAMs: input bins in the west, the tap banks in two columns, the output stage in the
south-east corner. The same run's record has the die coloured by unit and its routing
congestion.

## Release 1.0

Release 1.0 is commit dfb2346, tagged `v1.0`. From a fresh clone of it and an empty build folder,
`make signoff SIGNOFF_FLAGS=--release` rebuilt both revisions from the RTL, ran the project's
checks and the hand-off checks, and gave SIGNOFF PASS for the base revision (30 checks) and for
the ECO revision (31 checks), with the figures compared with the record, in 47 minutes (run 8,
[runs/r08_release.rst](runs/r08_release.rst), which also lists the SHA-256 and size of every
hand-off view). The rebuilt layouts are byte for byte those of runs 6 and 7. A release run leaves
out the kit's extra DRC rules on a block of this size (the command's own note), and the whole
runs 6 and 7 ran them clean. Later commits add run records, documents and one failing case of
the ECO plan's test.

## Targets and results

The base revision's figures come from the whole sign-off run of run 6, on the layout that the
flow of commit 23de22a builds from the frozen RTL (commit 6f75412). The ECO revision's come from
the whole sign-off run of run 7, on that base, with the ECO of commit 24a4902. Later commits
rebuild the same base layout byte for byte (run 6's record says how this was checked).

| Target | Limit | Base revision | ECO revision |
|---|---|---|---|
| Sign-off verdict | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| Setup, slow corner, `func` | 8.333 ns period, 250 ps uncertainty, 5% derate | +0.919 ns | +0.919 ns |
| Hold, fast corner, `func` and `shift` | 0 ns, 50 ps uncertainty | +0.063 ns | +0.063 ns |
| Hold, slow corner | 0 ns, 50 ps uncertainty | +0.160 ns | +0.160 ns |
| Modulator bus input delay | 3.3 ns base, 4.2 ns ECO | met, +3.597 ns | met, +2.697 ns |
| DAC bus output delay | 3.0 ns base, 3.8 ns ECO | met, +3.753 ns | met, +2.782 ns |
| Clock insertion, `clk`, slow | at most 3.0 ns | 2.227 ns | unchanged |
| Clock skew, `clk`, slow, every sink | at most 0.6 ns | 0.438 ns | unchanged |
| Latency, both levels | at most 52 cycles | 46 cycles | unchanged |
| Cycles per composite sample | 2.0 | 2.0 (6,768 cycles, 3,384 samples) | unchanged |
| Placed cells | about 32,000 | 36,411 (14% over, see run 1) | 36,411, 33 moved, none added |
| SRAM macros | 11 to 15 (TAPS 6 to 10) | 11 (TAPS 6) | 11 |
| Utilization at first placement | 52% | 51.6% | unchanged |
| Die | 2:1 at 52%, fixed at freeze | 2751.84 x 1375.92 um | unchanged |
| Static IR drop | at most 3% per rail | 0.11% `VDD`, 0.08% `VSS` | 0.11%, 0.08% |
| Power, typical corner, workload | none | 64.1 mW | 64.1 mW |
| DRC, LVS | clean, no waiver | clean, clean | clean, clean |
| Coverage, lines and branches | 90% each | 99.7%, 98.9% | same RTL and bench |
| Mutants caught | 26 of 30, 14 of 20 in control | 30 of 30, 19 of 20 | same RTL and bench |

Slacks at the ports are the worst of each bus at the slow corner. Insertion and skew come from
the project's clock check over every sink, the SRAMs included, which each lead their registers
by 0.24 to 0.30 ns on purpose. At the fast corner they are 0.994 ns and 0.214 ns; `ring_clk` has
0.664 ns and 0.090 ns at the slow corner. The drop is on a top grid with a TopMetal2 strap of
each net every 200 um; with one every 600 um it is 0.13% and 0.12%. Of the power, 34% goes to
the clock network, 34% to the registers, 19% to the SRAMs and 13% to the logic.

## Status

Closed:

- Specification, interface, review table, floorplan, pin order and integration notes (`doc/`), the
  bit-exact model (`model/`) and its twelve generated cases (`tests/cases/`).
- The RTL at TAPS 6 (`rtl/`), frozen at commit 6f75412, and its self-checking testbench (`tb/`).
- Constraints for `func` and `shift` (`constraints/`), and the flow from synthesis to GDS with
  scan, power grid, own clock tree, repair, routing, a hold repair on the extracted routes, and
  fill (`flow/`, `Makefile`).
- The block is flat, so no flat-timing script across a hierarchy is needed.
- The base revision signed off (run 6): one whole run of the sign-off command gave SIGNOFF PASS,
  and the project's own checks (floorplan and scan targets, clock insertion and skew, scan shift
  through all eight chains, four-state reset check) pass on the routed netlist. Hold at the fast
  corner is +0.063 ns, after a post-route repair on parasitics scaled as sign-off scales them.
- The ECO revision signed off (run 7, `eco/`): the DAC bus moved to the southern half of the east
  edge, planned by a Python script and applied by a Tcl stage on the routed base database, 33
  cells moved and none added, resized or removed, which a Python check of the two layouts
  confirms. It has its own pin order, constraints (`constraints/eco/`) and sign-off
  configuration (`signoff/sfb_eco.toml`, with a generated `[frozen]` list). One whole sign-off
  run gave SIGNOFF PASS, equivalence to the unchanged RTL included.
- CI (`make ci`, called by `.ci/run`) passed on a fresh clone of commit dfb2346 with an empty
  `HOME`: 13 steps, 0 failed, in about 5 minutes.
- Hand-off views of both revisions (`make handoff`, `make eco-handoff`): GDS, abstract, timing
  models at three corners, netlist, SPEF at three corners and the flat SDC of both modes. They
  load in a one-instance top at every corner, and every port's model arcs lie within 3.1 ps of
  the routed block's at the slow, typical and fast corners (typical compared after the release).

Open:

- The placed cell count is 14% over the 32,000 of the requirements at the smallest TAPS. This is
  recorded in run 1 and run 4, and no cell was added or cut to move it.
- One control mutant survives (`u_ring.core_command_acknowledge_q` without its reset); see
  [doc/verification.rst](doc/verification.rst), which also lists what the bench does not check.
- The timing models leave out the resets' 8 ns bounds and the crossings' maximum delays. The
  integration notes give the constraints that the top level must write for them; those were not
  run at a top level. The shift mode has no model.
- The sign-off command checks DRC without the density rules and treats the SRAMs as black boxes
  in DRC and LVS, and its RTL check rests on random cycles for 163 of 16,560 compare points (the
  equivalence check proves the netlists in full). These are the command's own notes.
- The flow's extraction reads hold up to 15 ps better than sign-off's on the SRAM branches of
  the clock, because the two treat the double-width trunk wires differently. The post-route
  repair's margin covers it.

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
case), the hand-off check's failing case, the four-state checks, the equivalence proof of the
placed netlist, and the early sign-off of the placed design. `build/` is scratch space and is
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
