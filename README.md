# Woad-SFB

Woad-SFB is the nonuniform synthesis filter bank of a flexible-bandwidth satellite gateway
transmitter, one flat block (`woad_sfb`) in IHP SG13G2 at 120 MHz. Carriers of unequal bandwidth
arrive from the modulator on 64 narrow bins. A two-level tree of 8-branch polyphase synthesis banks,
served by one engine, merges them into a 60 MS/s composite band: level one builds coarse bins from
divided groups of narrow bins, and level two builds the composite band from eight coarse bins. A
register ring on its own clock loads the carrier plans, which change at a superframe strobe without
losing an output sample.

![Spare islands over the routed base block, run 16](runs/r16_spares.png)

The picture is the routed base block `sfb` of release 1.3, run 16
([runs/r16_spares.rst](runs/r16_spares.rst)), with its 11 SRAMs outlined and its 34 islands of
spare cells in red: input bins in the west, the tap banks in two columns with the coarse buffer
under the western one, and the output stage in the south-east corner. The same record has the die
coloured by unit and its routing congestion. The eight-tap derivative is pictured in run 13's
record ([runs/r13_t8_closure.rst](runs/r13_t8_closure.rst)).

## Levels and releases

The same RTL and flow build two levels. The base level has, from release 1.3, spare cells and two
metal-only revisions that carry a late change of function on them:

| Level | TAPS | SRAMs, multipliers | Base | ECO revision (DAC bus on the east edge) | Metal-only revisions |
|---|---|---|---|---|---|
| `sfb` | 6 | 11, 12 | `sfb` | `sfb_eco` | `sfb_m1` on `sfb`, `sfb_eco_m1` on `sfb_eco` |
| `sfb_t8` | 8 | 13, 16 | `sfb_t8` | `sfb_t8_eco` | none |

The metal revisions add `STATUS` bit 9 (`disabled_drop`, a sample dropped because its bin is
disabled) and the metal revision in `STATUS` bits 31:28, from a patch in `eco/` applied to a copy
of the RTL (`make rtl-m1`). They are wired from the base's spares with every cell in its place, so
only Metal2 to Metal5 and Via1 to Via4 change. The eight-tap derivative (`designs/sfb_t8.json`,
`make DESIGN=sfb_t8 ...`) stays as released in 1.2: rebuilt by this flow, its final DEF and GDS
equal run 15's byte for byte.

| Release | Commit | Contents | Release run |
|---|---|---|---|
| 1.3 | a8e4764 | spares in `sfb`, `sfb_m1` and `sfb_eco_m1`; `sfb_t8` and `sfb_t8_eco` as in 1.2 | run 21, [runs/r21_release.rst](runs/r21_release.rst) |
| 1.2 | 8078a09 | all four revisions; `sfb` and `sfb_eco` as in release 1.1 | run 15, [runs/r15_release.rst](runs/r15_release.rst) |
| 1.1 | 9712a54 | `sfb` and `sfb_eco` at 38.8 mW | run 11, [runs/r11_release.rst](runs/r11_release.rst) |
| 1.0 | dfb2346 | `sfb` and `sfb_eco` at 64.1 mW | run 8, [runs/r08_release.rst](runs/r08_release.rst) |

Each release builds from its commit: `git checkout COMMIT`, then `make signoff`, which builds
every revision of that release from the RTL and judges it (`make signoff
SIGNOFF_FLAGS=--release` as a release run does). The release tags are not part of the landed
repository.

## Targets and results

The figures of release 1.3 come from the layouts that the tree of commit b4a55f1 builds: sign-off
runs with `--record` of `sfb` (run 16), `sfb_eco` (run 17), `sfb_m1` (run 18) and `sfb_eco_m1`
(run 19), and the kit's extra DRC rules on each (in runs of their own for `sfb_eco` and
`sfb_eco_m1`). The release run of commit a8e4764 (run 21) built all six revisions again from a
clean checkout into the same layouts and views, byte for byte, and passed each with SIGNOFF PASS
under the release bars. The derivative's columns are release 1.2's (runs 13 to 15), whose
layouts this flow rebuilds byte for byte. Mutants are counted over the twelve runs, as a release
counts them.

| Target | Limit | `sfb` | `sfb_eco` | `sfb_m1` | `sfb_eco_m1` | `sfb_t8` | `sfb_t8_eco` |
|---|---|---|---|---|---|---|---|
| Sign-off verdict, release run | SIGNOFF PASS | PASS (run 21) | PASS (run 21) | PASS (run 21) | PASS (run 21) | PASS (run 21) | PASS (run 21) |
| Power, typical corner, workload | at most 50 mW | 39.1 mW | 39.1 mW | 39.1 mW | 39.1 mW | 45.1 mW | 45.1 mW |
| Setup, slow corner, `func` | not below 0 (`sfb`: +0.8 ns) | +1.077 ns | +1.077 ns | +1.077 ns | +1.077 ns | +1.100 ns | +1.100 ns |
| Hold, fast corner, `func` and `shift` | at least +0.05 ns | +0.068 ns | +0.068 ns | +0.068 ns | +0.068 ns | +0.069 ns | +0.069 ns |
| New paths of the metal revisions, slow setup, fast hold | not below 0, at least +0.05 ns | | | +4.132, +0.235 ns | +4.132, +0.235 ns | | |
| Clock insertion, `clk`, slow, every sink | at most 3.0 ns | 2.077 ns | the base's tree | the base's tree | the base's tree | 2.232 ns | unchanged |
| Clock skew, `clk`, slow, every sink | at most 0.6 ns | 0.566 ns | the base's tree | the base's tree | the base's tree | 0.582 ns | unchanged |
| SRAM lead, slow, 512x32 | at least 0.30 ns | 0.319 to 0.353 ns | the base's | the base's | the base's | 0.314 to 0.345 ns | unchanged |
| SRAM lead, slow, 256x32 | 0.25 to 0.30 ns | 0.253 to 0.288 ns | the base's | the base's | the base's | 0.254 to 0.285 ns | unchanged |
| Modulator bus input delay | 3.3 ns, ECO 4.2 ns | +3.298 ns | +2.398 ns | +3.297 ns | +2.397 ns | +3.367 ns | +2.467 ns |
| DAC bus output delay | 3.0 ns, ECO 3.8 ns | +3.948 ns | +3.061 ns | +3.948 ns | +3.061 ns | +3.567 ns | +2.842 ns |
| Latency | at most 52 cycles | 46 cycles | 46 | 46 | 46 | 46 | 46 |
| Cycles per composite sample | 2.0 | 2.0 (6,768 cycles, 3,384 samples) | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 |
| Placed standard cells | `sfb` at most 35,700; `sfb_t8` reported | 34,982 with 410 spares | 33 moved | 0 added, removed, moved or resized | the same | 38,643 | 33 moved |
| Clock tree cells (buffers and gates) | `sfb` at most 750 | 844, missed | unchanged | unchanged | unchanged | 881 (215 gates) | unchanged |
| Die | 2:1 at 52%, frozen | 2751.84 x 1375.92 um | unchanged | unchanged | unchanged | 2918.16 x 1459.08 um | unchanged |
| Static IR drop | at most 3% per rail | 0.06%, 0.05% | 0.06%, 0.05% | 0.06%, 0.05% | 0.06%, 0.05% | 0.08%, 0.08% | 0.08%, 0.08% |
| DRC, LVS | clean, no waiver | clean (extra rules too), clean | clean (extra rules too, run of its own), clean | clean (extra rules too), clean | clean (extra rules too, run of its own), clean | clean | clean |
| Masks changed against the base | Metal1 to Metal5, Via1 to Via4 at most | | | Metal2 to Metal5, Via1 to Via4 | Metal2 to Metal5, Via1 to Via4 | | |
| Coverage, lines and branches | 90% each | 99.7%, 98.9% | same | 99.7%, 98.9% | same | 99.8%, 99.2% | same |
| Mutants caught, twelve runs | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 29, 18 | 29 of 30, 18 of 20 | 29, 18 | 29 of 30, 18 of 20 | 29, 18 |

The port slacks are the worst of each bus at the slow corner in the hand-off check's top-level
timing of the block's own views. Insertion, skew and the SRAM leads come from the project's clock
check over every sink. The power split of `sfb` is 5.77 mW clock network, 14.01 mW registers, 7.70
mW logic and 11.65 mW SRAMs (`make power-split`), that of `sfb_t8` 6.17, 14.95, 9.22 and 14.81
mW. The base's hold repair placed 619 delay cells, 600 of them on SRAM inputs (`make
delay-cells`).

## Status

Closed:

- Release 1.3 (run 21): `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
  a8e4764 and an empty build folder gave SIGNOFF PASS for all six revisions in 127 minutes. Every
  hand-off view (84 files) and every final DEF equal those of runs 16 to 20, and the derivative's
  views, DEF and GDS equal release 1.2's (run 15); the record lists the SHA-256 of each view.
- `sfb` with spares (run 16): 410 spares in 34 islands on a grid, one beside the ring's
  registers (1.2% of the placed cells), closed again at every target of release 1.1 and signed
  off with SIGNOFF PASS, the kit's extra DRC rules included. The floorplan and scan check holds
  the islands to their grid, mix, keep-outs, ties and chains, and refuses a bad layout for each
  rule; `runs/r16_spares.png` shows the islands.
- `sfb_eco` on it (run 17): the existing ECO script moved the DAC bus and its 33 port buffers and
  nothing else; every check passed, DRC (extra rules included) in a run of its own, and the whole
  run passed in the release run.
- `sfb_m1` and `sfb_eco_m1` (runs 18 to 20): one plan maps the change onto the same 15 spares of
  both bases and one stage wires them, with no cell added, removed, moved or resized and 40 nets
  routed again. `sfb_m1` passed a whole sign-off run (SIGNOFF PASS, extra DRC rules included),
  and so did `sfb_eco_m1` in run 20. Both passed the frozen check against their bases,
  equivalence with the patched RTL, the crossings check with the new capture flop, and the
  project's checks (floorplan and spares, clock, change, scan shift through the new flops, four-
  state, hand-off views). The mask list of each against its base gives Metal2 to Metal5 and Via1
  to Via4 alone, and refuses `sfb_eco` against `sfb` on front-end layers.
- The change (`eco/status_drop.patch`): specified in the specification and interface notes; the
  locked bench passes on the patched RTL, and a status bench of its own (`tb/sfb_status_tb.sv`,
  `make status-bench`) checks bit 9 and bits 31:28 in seven cases on both RTLs and fails on the
  base RTL taken as revision 1 (`make test-status-bench-fails`). Review findings R19 to R21 are
  in the review table with the runs and cases that cover them.
- The derivative's coverage exclusion names only the nine- and ten-tap arms and the defaults
  (158 of 683 points left out, 99.8% lines, 99.2% branches), and none of the uncovered lines is in
  the eight-tap arm.
- Release 1.2 (run 15), and releases 1.1 and 1.0 before it, as their records state.
- Specification, interface, review table (findings R1 to R21), floorplan, pin order and
  integration notes (`doc/`), the bit-exact model (`model/`) and its generated cases
  (`tests/cases/`), the RTL (`rtl/`) with its locked testbench, and the flow from synthesis to
  GDS with scan, spares, power grid, own clock tree, clock trim, repair, routing, a hold repair on
  the extracted routes and fill (`flow/`, `Makefile`), the ECO and the metal-only stages (`eco/`).

Open:

- The release run's DRC leaves out the kit's extra rules (the sign-off command's bar for a
  release of this size). They passed on the same layouts of `sfb`, `sfb_eco`, `sfb_m1` and
  `sfb_eco_m1` in runs 16 to 20 and on `sfb_t8` in run 13's record, and were never run on
  `sfb_t8_eco`.
- The clock tree of `sfb` has 844 cells against release 1.1's target of 750 (`signoff/pending`,
  the project's own key). Under the fanout limit of eight its 207 gates need at least 706 cells
  before any level above the leaves. The derivative's tree has 881 cells for 215 gates.
- The skew of `sfb` keeps 34 ps to the limit (0.566 ns), that of `sfb_t8` 18 ps (0.582 ns).
- The clock check lists SRAM clock pins slower than release 1.0's own figure, each within release
  1.0's slowest pin: three in `sfb` (0.4 to 3.6 ps) and five in `sfb_t8` (0.7 to 3.2 ps).
- Two channels of `sfb` hold no spare island (between input banks 1 and 2, and the coarse
  channel), so a change there takes spares up to 482 um away.
- Survivors: two mutants in the pointer gates of bins 15 and 33 survive the twelve runs (the
  `gaps` run catches both, but a release counts the twelve runs alone), and one mutant in the
  ring survives every run. The twelve runs never read `STATUS` bit 9 or bits 31:28, so a mutant
  drawn in the metal revisions' new logic would survive a release count; the status bench catches
  such faults as an extra bench. See [doc/verification.rst](doc/verification.rst).
- The placed cell count of `sfb` is 9% over the 32,000 of the requirements at the smallest TAPS,
  410 spares included, with no cell added or cut to move it.
- The timing models leave out the resets' 8 ns bounds and the crossings' maximum delays. The
  integration notes give the constraints that the top level must write for them; those were not
  run at a top level. The shift mode has no model.
- The sign-off command checks DRC without the density rules and treats the SRAMs as black boxes
  in DRC and LVS, and its RTL check rests on random cycles for part of the compare points (163 of
  16,305 in `sfb`); the equivalence check proves the netlists in full. These are the command's
  own notes.

## Use

The project needs the sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, the open
flow's IHP platform in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, ImageMagick (for the
pictures) and Python 3 with NumPy and pytest. Only SIGNOFF PASS from the sign-off command counts
as signed off. The synthesis, layout, simulation and equivalence tools, and which step each runs,
are listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs:

    make ci

It runs, for both levels, the sign-off command's lock, design, bench, coverage and mutant checks,
the flow through global placement with its checks, the floorplan and scan check, the four-state
checks, the scan shift, the clock gate check and its failing case, the equivalence proof of the
placed netlist and the early sign-off of the placed design; and once, the model's tests, the
level check's failing case, the failing cases of the floorplan, hand-off, four-state, scan,
clock, delay-cell and power-split checks, the metal revisions' design file on the patched RTL
(lock, design and bench), the status bench with its failing case, and the failing case of the
release record's view comparison. `build/` is scratch space and is never committed.

Every target below builds the base level `sfb`; `DESIGN=sfb_t8` selects the derivative, with
its build folders `build/sfb_t8` and `build/sfb_t8_eco`.

| Target | What it does |
|---|---|
| `make gds` | the base revision from the RTL to its GDS, one checkpoint a stage |
| `make handoff` | the base revision's hand-off views (GDS, abstract, timing models, netlist, SPEF, SDC) |
| `make eco`, `make eco-handoff` | the ECO revision and its views |
| `make rtl-m1`, `make m1-synth` | the patched copy of the RTL for the metal revisions, and its synthesis |
| `make m1`, `make eco-m1` | the metal revisions, wired from the spares of the routed `sfb` and `sfb_eco` |
| `make m1-project-checks`, `make eco-m1-project-checks`, `make m1-handoff`, `make eco-m1-handoff` | their floorplan, clock, change, scan and four-state checks, mask lists, views and view checks |
| `make m1-signoff`, `make eco-m1-signoff` | the same, then the sign-off command on each metal revision |
| `make status-bench`, `make test-status-bench-fails` | the status bench on both RTLs, and its failing case |
| `make handoff-table`, `make handoff-same HANDOFF_RECORD=...`, `make test-handoff-table-fails` | a release record's table of hand-off views (size and SHA-256), the views of `HANDOFF_REVISIONS` compared with an earlier record's table, and the comparison's failing case |
| `make check-handoff`, `make check-eco-handoff` | each revision's views read in a one-instance top at every corner, with its abstract held to the final DEF |
| `make check-timing-model`, `make check-eco-timing-model` | each port's model arcs against the routed block at the slow and fast corners |
| `make signoff` | all six revisions from a clean checkout to GDS, the project's checks, the hand-off views and their checks, and the sign-off command on each (`SIGNOFF_FLAGS=--release` for a release) |
| `make signoff-level` | the same for the level that `DESIGN` names |
| `make check-floorplan`, `make check-clock-tree`, `make scan-shift`, `make equivalence`, `make test-check-level` | single checks |
| `make pictures` | the routed block with its cells coloured by unit, its global-route congestion and its spare islands, as PNGs in `build/sfb/final/` (`PICTURE_STAGE=place_detail` for the placed block) |
| `make power-split` | the sign-off power table split into clock network, registers, combinational logic and SRAMs (`POWER_TABLE=` another table) |
| `make eco-checks`, `make check-eco-changes` | the ECO layout's checks, and the cells that the ECO changed |
| `make gate-check` | the workload with a checker that holds every clock gate's pulses to the model's loads |
| `make delay-cells` | the routed netlist's delay cells by class of path (`DELAY_NETLIST=` another netlist) |
| `make clock-power` | a stage's power by group at the typical corner on placement wires (`POWER_STAGE=`, `POWER_ACTIVITY=`) |
| `python3 scripts/hold_shares.py`, `python3 scripts/power_estimate.py --table T` | each register group's hold share on the workload, and the power estimate from a sign-off power table |

Cases are regenerated with `python3 model/gen_cases.py`, and the derivative's with
`python3 model/gen_cases.py --taps 8 --out tests/cases/t8` and
`python3 model/gate_loads.py --taps 8 --case t8/workload`.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan as specified, with arithmetic,
  scheduling, swaps, latency, clocks, crossings and the tap count of each level.
- [doc/interface.rst](doc/interface.rst): ports, the register ring and its registers, resets and
  what happens when requests meet.
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each.
- [doc/floorplan.rst](doc/floorplan.rst), [doc/pin_order.rst](doc/pin_order.rst): floorplan,
  channels, spare cells, grid and the pin order of both levels and revisions.
- [doc/integration.rst](doc/integration.rst): views, supplies, clocks and port budgets for the top
  level, and the metal-only revisions with their mask list.
- [doc/model.rst](doc/model.rst), [doc/verification.rst](doc/verification.rst): the model and the
  test plan.
- [runs/runs.rst](runs/runs.rst): the runs and their records.
