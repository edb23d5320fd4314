# Woad-SFB

Woad-SFB is the nonuniform synthesis filter bank of a flexible-bandwidth satellite gateway
transmitter, one flat block (`woad_sfb`) in IHP SG13G2 at 120 MHz. Carriers of unequal bandwidth
arrive from the modulator on 64 narrow bins. A two-level tree of 8-branch polyphase synthesis banks,
served by one engine, merges them into a 60 MS/s composite band: level one builds coarse bins from
divided groups of narrow bins, and level two builds the composite band from eight coarse bins. A
register ring on its own clock loads the carrier plans, which change at a superframe strobe without
losing an output sample.

![Routed layout of the eight-tap derivative, run 13](runs/r13_routed.png)

The picture is the routed eight-tap derivative `sfb_t8` of release 1.2, run 13
([runs/r13_t8_closure.rst](runs/r13_t8_closure.rst)), with 13 SRAMs: input bins in the west, the
tap banks in two columns of two pairs with the final adder between them, the coarse buffer under
the west column and the output stage in the south-east corner. The same record has the die
coloured by unit and its routing congestion. The base block of release 1.1 is pictured in run 9's
record ([runs/r09_power.rst](runs/r09_power.rst)).

## Levels and releases

The same RTL and flow build two levels, each in two revisions:

| Level | TAPS | SRAMs, multipliers | Base revision | ECO revision (DAC bus on the east edge) |
|---|---|---|---|---|
| `sfb` | 6 | 11, 12 | `sfb` | `sfb_eco` |
| `sfb_t8` | 8 | 13, 16 | `sfb_t8` | `sfb_t8_eco` |

The eight-tap derivative has the 64-coefficient prototype, which keeps a narrow carrier's power
outside its own band under 10% (at least 91.8% inside, against 85.4% at six taps), for gateways
with narrower guard bands. Its design file (`designs/sfb_t8.json`) selects eight taps by the
define `SFB_TAPS`, and the Makefile sets each level's tap count once (`make DESIGN=sfb_t8 ...`).
A build stops when its netlist does not hold the level's SRAMs.

| Release | Commit | Contents | Release run |
|---|---|---|---|
| 1.2 | 8078a09 | all four revisions; `sfb` and `sfb_eco` as in release 1.1 | run 15, [runs/r15_release.rst](runs/r15_release.rst) |
| 1.1 | 9712a54 | `sfb` and `sfb_eco` at 38.8 mW | run 11, [runs/r11_release.rst](runs/r11_release.rst) |
| 1.0 | dfb2346 | `sfb` and `sfb_eco` at 64.1 mW | run 8, [runs/r08_release.rst](runs/r08_release.rst) |

Each release builds from its commit: `git checkout COMMIT`, then `make signoff`, which builds
every revision of that release from the RTL and judges it (`make signoff
SIGNOFF_FLAGS=--release` as a release run does). The release tags are not part of the landed
repository. Release 1.2 leaves `sfb` and `sfb_eco` as they were: rebuilt by its flow, their
final DEF and GDS are byte for byte those of run 11.

## Targets and results

The derivative's figures come from the release run 15 of commit 8078a09 and from the whole
sign-off runs 13 (`sfb_t8`) and 14 (`sfb_t8_eco`) with `--record`, whose layouts differ from the
released ones by the fill alone. The `sfb` columns are release 1.1's (runs 9 and 10), which the
release run rebuilt byte for byte and confirmed. Mutants are counted over the twelve runs, as a
release counts them; with the `gaps` run both levels catch 30 of 30 and 19 of 20.

| Target | Limit | `sfb` | `sfb_eco` | `sfb_t8` | `sfb_t8_eco` |
|---|---|---|---|---|---|
| Sign-off verdict, release run 15 | SIGNOFF PASS | PASS | PASS | PASS | PASS |
| Power, typical corner, workload | at most 50 mW | 38.8 mW | 38.8 mW | 45.1 mW | 45.1 mW |
| Setup, slow corner, `func` | not below 0 (`sfb`: +0.8 ns) | +1.076 ns | +1.076 ns | +1.100 ns | +1.100 ns |
| Hold, fast corner, `func` and `shift` | at least +0.05 ns | +0.062 ns | +0.062 ns | +0.069 ns | +0.069 ns |
| Clock insertion, `clk`, slow, every sink | at most 3.0 ns | 2.073 ns | unchanged | 2.232 ns | unchanged |
| Clock skew, `clk`, slow, every sink | at most 0.6 ns | 0.538 ns | unchanged | 0.582 ns | unchanged |
| SRAM lead, slow, 512x32 | at least 0.30 ns | 0.316 to 0.336 ns | unchanged | 0.314 to 0.345 ns | unchanged |
| SRAM lead, slow, 256x32 | 0.25 to 0.30 ns | 0.264 to 0.276 ns | unchanged | 0.254 to 0.285 ns | unchanged |
| Modulator bus input delay | 3.3 ns, ECO 4.2 ns | +3.354 ns | +2.454 ns | +3.367 ns | +2.467 ns |
| DAC bus output delay | 3.0 ns, ECO 3.8 ns | +3.729 ns | +2.941 ns | +3.567 ns | +2.842 ns |
| Latency, both levels | at most 52 cycles | 46 cycles | 46 | 46 cycles | 46 |
| Cycles per composite sample | 2.0 | 2.0 | 2.0 | 2.0 (6,768 cycles, 3,384 samples) | 2.0 |
| Placed standard cells | `sfb` at most 35,700; `sfb_t8` reported | 34,417 | 33 moved | 38,643 | 33 moved |
| Clock tree cells (buffers and gates) | `sfb` at most 750 | 840, missed | unchanged | 881 (215 gates) | unchanged |
| Die | 2:1 at 52%, frozen | 2751.84 x 1375.92 um | unchanged | 2918.16 x 1459.08 um (4.258 mm2) | unchanged |
| Static IR drop | at most 3% per rail | 0.06%, 0.07% | 0.06%, 0.07% | 0.08%, 0.08% | 0.08%, 0.08% |
| DRC, LVS | clean, no waiver | clean | clean | clean (after the fill repair) | clean |
| Coverage, lines and branches | 90% each | 99.7%, 98.9% | same | 99.8%, 99.1% | same |
| Mutants caught, twelve runs | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 29, 18 | 29 of 30, 18 of 20 | 29, 18 |

The port slacks are the worst of each bus at the slow corner in the hand-off check's top-level
timing of the block's own views. Insertion, skew and the SRAM leads come from the project's clock
check over every sink. The power split of `sfb_t8` is 6.17 mW clock network, 14.95 mW registers,
9.22 mW logic and 14.81 mW SRAMs (`make DESIGN=sfb_t8 power-split`). Its hold repair placed 723
delay cells, 711 of them on SRAM inputs (`make DESIGN=sfb_t8 delay-cells`).

## Status

Closed:

- Release 1.2 (run 15): SIGNOFF PASS for all four revisions from a fresh clone of commit 8078a09
  and an empty build folder, with `make signoff SIGNOFF_FLAGS=--release` (101 minutes). The
  record lists the SHA-256 of every hand-off view.
- `sfb_t8` (runs 12 and 13): outline frozen from its first synthesis, every target of its table
  met, and the project's checks passed (floorplan and scan with the macro columns at eight taps,
  the clock check with every SRAM's lead, driver and pin transition, scan shift, four-state
  checks, clock gate check, hand-off views). Its first whole run failed DRC alone, on 42 NWell
  notches that a blockage sliver at the ECO window left in the fill; the repaired layout passed
  DRC with the kit's extra rules and the release run.
- `sfb_t8_eco` (run 14): the existing ECO script moved the DAC bus and its 33 port buffers and
  nothing else, proved equal to the RTL, with its own checks passed; its whole run left out DRC,
  which the release run judged.
- `sfb` and `sfb_eco` keep release 1.1's layouts: rebuilt by the flow of release 1.2, the final DEF
  and GDS of both equal run 11's (SHA-256 in its record).
- The derivative's model (spectral check at the 90% floor), its twelve cases, the `gaps` case and
  the clock gate check's pulses at eight taps (`tests/cases/t8/`), and its clock gate check.
- The level check (review finding R16): synthesis, the equivalence reference, every simulation and
  the design file's define take the level's tap count, and `make test-check-level` sees a six-tap
  build of `sfb_t8` stopped at its 11 SRAMs.
- Specification, interface, review table (findings R1 to R18), floorplan, pin order and
  integration notes (`doc/`), the bit-exact model (`model/`) and its generated cases
  (`tests/cases/`).
- The RTL (`rtl/`) with its locked self-checking testbench (`tb/sfb_tb.sv`, `tb/sfb_tb_pkg.sv`)
  and the clock gate check beside it (`tb/sfb_gate_check.sv`).
- Constraints for `func` and `shift` (`constraints/`), and the flow from synthesis to GDS with
  scan, power grid, own clock tree, clock trim, repair, routing, a hold repair on the extracted
  routes, and fill (`flow/`, `Makefile`). The block is flat, so no flat-timing script across a
  hierarchy is needed.

Open:

- The clock tree of `sfb` has 840 cells against release 1.1's target of 750. Under the fanout
  limit of eight its 207 gates need at least 706 cells before any level above the leaves, SRAM
  driver or buffer for a gate's weak output (run 9's record). This stands in `signoff/pending`
  under the project's own key. The derivative's tree has 881 cells for 215 gates and 13 SRAMs.
- The clock check lists SRAM clock pins slower than release 1.0's own figure, each within release
  1.0's slowest pin: four in `sfb` (0.4 to 3.7 ps) and five in `sfb_t8` (0.7 to 3.2 ps).
- Survivors: two mutants in the pointer gates of bins 15 and 33 survive the twelve runs at both
  levels (the `gaps` run catches both, but a release run counts the twelve runs alone), and one
  mutant in the ring survives every run as in release 1.0. See
  [doc/verification.rst](doc/verification.rst), which also lists what the bench does not check.
- The placed cell count of `sfb` is 8% over the 32,000 of the requirements at the smallest TAPS,
  with no cell added or cut to move it. The derivative's 38,643 are reported, as its plan asks.
- The timing models leave out the resets' 8 ns bounds and the crossings' maximum delays. The
  integration notes give the constraints that the top level must write for them; those were not
  run at a top level. The shift mode has no model.
- The sign-off command checks DRC without the density rules and treats the SRAMs as black boxes
  in DRC and LVS, and its RTL check rests on random cycles for part of the compare points (209 of
  17,683 at eight taps); the equivalence check proves the netlists in full. These are the
  command's own notes. At eight taps its coverage check leaves out only the coefficient arms of
  smaller tap counts, so the derivative's configuration excludes those of nine and ten taps, with
  the reason written there.
- The derivative's skew of 0.582 ns keeps 18 ps to the limit. The tree stage's estimate reads
  higher; only the routed figure is held to the limit.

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
level check's failing case, and the failing cases of the floorplan, hand-off, four-state, scan,
clock, delay-cell and power-split checks. `build/` is scratch space and is never committed.

Every target below builds the base level `sfb`; `DESIGN=sfb_t8` selects the derivative, with
its build folders `build/sfb_t8` and `build/sfb_t8_eco`.

| Target | What it does |
|---|---|
| `make gds` | the base revision from the RTL to its GDS, one checkpoint a stage |
| `make handoff` | the base revision's hand-off views (GDS, abstract, timing models, netlist, SPEF, SDC) |
| `make eco`, `make eco-handoff` | the ECO revision and its views |
| `make check-handoff`, `make check-eco-handoff` | each revision's views read in a one-instance top at every corner, with its abstract held to the final DEF |
| `make check-timing-model`, `make check-eco-timing-model` | each port's model arcs against the routed block at the slow and fast corners |
| `make signoff` | both revisions of both levels from a clean checkout to GDS, the project's checks, the hand-off views and their checks, and the sign-off command on each (`SIGNOFF_FLAGS=--release` for a release) |
| `make signoff-level` | the same for the level that `DESIGN` names |
| `make check-floorplan`, `make check-clock-tree`, `make scan-shift`, `make equivalence`, `make test-check-level` | single checks |
| `make pictures` | the routed block with its cells coloured by unit, and its global-route congestion, as PNGs in `build/sfb/final/` (`PICTURE_STAGE=place_detail` for the placed block) |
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
  channels, grid and the pin order of both levels and revisions.
- [doc/integration.rst](doc/integration.rst): views, supplies, clocks and port budgets for the top
  level.
- [doc/model.rst](doc/model.rst), [doc/verification.rst](doc/verification.rst): the model and the
  test plan.
- [runs/runs.rst](runs/runs.rst): the runs and their records.
