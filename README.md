# Woad-SFB

Woad-SFB is the nonuniform synthesis filter bank of a flexible-bandwidth satellite gateway
transmitter, one flat block (`woad_sfb`) in IHP SG13G2 at 120 MHz. Carriers of unequal bandwidth
arrive from the modulator on 64 narrow bins. A two-level tree of 8-branch polyphase synthesis banks,
served by one engine, merges them into a 60 MS/s composite band: level one builds coarse bins from
divided groups of narrow bins, and level two builds the composite band from eight coarse bins. A
register ring on its own clock loads the carrier plans, which change at a superframe strobe without
losing an output sample. A speed grade runs the same block at 135 MHz for 67.5 MS/s slices.

![Spare islands over the routed speed grade, run 23](runs/r23_135_spares.png)

The picture is the routed speed grade `sfb_135` of release 1.4, run 23
([runs/r23_135_closure.rst](runs/r23_135_closure.rst)), with its 11 SRAMs outlined and its 36
islands of spare cells in red: input bins in the west, the tap banks in two columns with the
coarse buffer under the western one, and the output stage in the south-east corner. Its floorplan
is that of the base block `sfb`, with one more island in input channel 1 and one in the coarse
channel. The base with its 34 islands is pictured in run 16's record
([runs/r16_spares.rst](runs/r16_spares.rst)) and the eight-tap derivative in run 13's
([runs/r13_t8_closure.rst](runs/r13_t8_closure.rst)).

## Levels and releases

The same RTL and flow build three levels. The base level has spare cells and two metal-only
revisions that carry a late change of function on them, and the speed grade is the base at a
faster clock:

| Level | TAPS | SRAMs, multipliers | Core clock | Base | ECO revision (DAC bus on the east edge) | Metal-only revisions |
|---|---|---|---|---|---|---|
| `sfb` | 6 | 11, 12 | 8.333 ns | `sfb` | `sfb_eco` | `sfb_m1` on `sfb`, `sfb_eco_m1` on `sfb_eco` |
| `sfb_t8` | 8 | 13, 16 | 8.333 ns | `sfb_t8` | `sfb_t8_eco` | none |
| `sfb_135` | 6 | 11, 12 | 7.407 ns | `sfb_135` | `sfb_135_eco` | none |

The metal revisions add `STATUS` bit 9 (`disabled_drop`, a sample dropped because its bin is
disabled) and the metal revision in `STATUS` bits 31:28, from a patch in `eco/` applied to a copy
of the RTL (`make rtl-m1`). They are wired from the base's spares with every cell in its place, so
only Metal2 to Metal5 and Via1 to Via4 change. The eight-tap derivative (`designs/sfb_t8.json`,
`make DESIGN=sfb_t8 ...`) stays as released in 1.2. The speed grade (`designs/sfb_135.json`,
`make DESIGN=sfb_135 ...`) is a drop-in for `sfb`: the same RTL, registers, ID, interface,
pins, pin order, outline, power grid and macro places, held to `sfb`'s abstract by a check of
its own. Its core period and the bound on its crossings (7.0 ns against 8.0 ns) reach the
constraints from the level's setting in the Makefile. It needed no RTL change.

| Release | Commit | Contents | Release run |
|---|---|---|---|
| 1.4 | 12bcba6 | `sfb_135` and `sfb_135_eco`; the six revisions of 1.3 unchanged | run 26, [runs/r26_release.rst](runs/r26_release.rst) |
| 1.3 | a8e4764 | spares in `sfb`, `sfb_m1` and `sfb_eco_m1`; `sfb_t8` and `sfb_t8_eco` as in 1.2 | run 21, [runs/r21_release.rst](runs/r21_release.rst) |
| 1.2 | 8078a09 | all four revisions; `sfb` and `sfb_eco` as in release 1.1 | run 15, [runs/r15_release.rst](runs/r15_release.rst) |
| 1.1 | 9712a54 | `sfb` and `sfb_eco` at 38.8 mW | run 11, [runs/r11_release.rst](runs/r11_release.rst) |
| 1.0 | dfb2346 | `sfb` and `sfb_eco` at 64.1 mW | run 8, [runs/r08_release.rst](runs/r08_release.rst) |

Each release builds from its commit: `git checkout COMMIT`, then `make signoff`, which builds
every revision of that release from the RTL and judges it (`make signoff
SIGNOFF_FLAGS=--release` as a release run does). The release tags are not part of the landed
repository.

## Targets and results

The figures of `sfb`, `sfb_eco`, `sfb_m1` and `sfb_eco_m1` are release 1.3's, from the layouts
that the tree of commit b4a55f1 builds (runs 16 to 19, the kit's extra DRC rules on each), and the
derivative's are release 1.2's (runs 13 to 15). This release's tree rebuilds all six into the
same layouts and views, byte for byte (run 26). The grade's figures come from sign-off runs
with `--record` of `sfb_135` (run 23) and `sfb_135_eco` (run 24), with the kit's extra DRC rules,
on the layouts that the release commit builds. Mutants are counted over the twelve runs, as a
release counts them.

| Target | Limit | `sfb` | `sfb_eco` | `sfb_m1` | `sfb_eco_m1` | `sfb_t8` | `sfb_t8_eco` | `sfb_135` | `sfb_135_eco` |
|---|---|---|---|---|---|---|---|---|---|
| Sign-off verdict, release run | SIGNOFF PASS | PASS (run 26) | PASS (run 26) | PASS (run 26) | PASS (run 26) | PASS (run 26) | PASS (run 26) | PASS (run 26) | PASS (run 26) |
| Core clock | 120 MHz; grade 135 MHz | 8.333 ns | 8.333 ns | 8.333 ns | 8.333 ns | 8.333 ns | 8.333 ns | 7.407 ns | 7.407 ns |
| Power, typical corner, workload | at most 50 mW; grade 56 mW | 39.1 mW | 39.1 mW | 39.1 mW | 39.1 mW | 45.1 mW | 45.1 mW | 43.3 mW | 43.3 mW |
| Setup, slow corner, `func` | not below 0 (`sfb`: +0.8 ns) | +1.077 ns | +1.077 ns | +1.077 ns | +1.077 ns | +1.100 ns | +1.100 ns | +0.137 ns | +0.137 ns |
| Hold, fast corner, `func` and `shift` | at least +0.05 ns | +0.068 ns | +0.068 ns | +0.068 ns | +0.068 ns | +0.069 ns | +0.069 ns | +0.070 ns | +0.070 ns |
| New paths of the metal revisions, slow setup, fast hold | not below 0, at least +0.05 ns | | | +4.132, +0.235 ns | +4.132, +0.235 ns | | | | |
| Longest `set_max_delay` | at most 8.0 ns; grade 7.0 ns | 8.0 ns | 8.0 ns | 8.0 ns | 8.0 ns | 8.0 ns | 8.0 ns | 7.0 ns | 7.0 ns |
| Clock insertion, `clk`, slow, every sink | at most 3.0 ns | 2.077 ns | the base's tree | the base's tree | the base's tree | 2.232 ns | unchanged | 2.041 ns | the base's tree |
| Clock skew, `clk`, slow, every sink | at most 0.6 ns | 0.566 ns | the base's tree | the base's tree | the base's tree | 0.582 ns | unchanged | 0.498 ns | the base's tree |
| SRAM lead, slow, 512x32 | at least 0.30 ns | 0.319 to 0.353 ns | the base's | the base's | the base's | 0.314 to 0.345 ns | unchanged | 0.319 to 0.365 ns | the base's |
| SRAM lead, slow, 256x32 | 0.25 to 0.30 ns | 0.253 to 0.288 ns | the base's | the base's | the base's | 0.254 to 0.285 ns | unchanged | 0.257 to 0.285 ns | the base's |
| Modulator bus input delay | 3.3 ns, ECO 4.2 ns | +3.298 ns | +2.398 ns | +3.297 ns | +2.397 ns | +3.367 ns | +2.467 ns | +2.343 ns | +1.443 ns |
| DAC bus output delay | 3.0 ns, ECO 3.8 ns | +3.948 ns | +3.061 ns | +3.948 ns | +3.061 ns | +3.567 ns | +2.842 ns | +2.766 ns | +2.096 ns |
| Latency | at most 52 cycles | 46 cycles | 46 | 46 | 46 | 46 | 46 | 46 | 46 |
| Cycles per composite sample | 2.0 | 2.0 (6,768 cycles, 3,384 samples) | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 | 2.0 |
| Placed standard cells | `sfb` at most 35,700; grade 37,000; `sfb_t8` reported | 34,982 with 410 spares | 33 moved | 0 added, removed, moved or resized | the same | 38,643 | 33 moved | 36,318 with 434 spares | 33 moved |
| Clock tree cells (buffers and gates) | `sfb` at most 750; others reported | 844, missed | unchanged | unchanged | unchanged | 881 (215 gates) | unchanged | 848 (207 gates) | unchanged |
| Die, pins | 2:1 at 52%, frozen; grade those of `sfb` | 2751.84 x 1375.92 um | unchanged | unchanged | unchanged | 2918.16 x 1459.08 um | unchanged | `sfb`'s abstract, by the abstract check | `sfb_eco`'s abstract |
| Static IR drop | at most 3% per rail | 0.06%, 0.05% | 0.06%, 0.05% | 0.06%, 0.05% | 0.06%, 0.05% | 0.08%, 0.08% | 0.08%, 0.08% | 0.11%, 0.05% | 0.11%, 0.05% |
| DRC, LVS | clean, no waiver | clean (extra rules too), clean | clean (extra rules too), clean | clean (extra rules too), clean | clean (extra rules too), clean | clean (extra rules too), clean | clean (extra rules too, run 25), clean | clean (extra rules too), clean | clean (extra rules too), clean |
| Masks changed against the base | Metal1 to Metal5, Via1 to Via4 at most | | | Metal2 to Metal5, Via1 to Via4 | Metal2 to Metal5, Via1 to Via4 | | | | |
| Coverage, lines and branches | 90% each | 99.7%, 98.9% | same | 99.7%, 98.9% | same | 99.8%, 99.2% | same | 99.7%, 98.9% | same |
| Mutants caught, twelve runs | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | 29, 18 | 29 of 30, 18 of 20 | 29, 18 | 29 of 30, 18 of 20 | 29, 18 | 29 of 30, 18 of 20 | 29, 18 |

The port slacks are the worst of each bus at the slow corner in the hand-off check's top-level
timing of the block's own views. Insertion, skew and the SRAM leads come from the project's clock
check over every sink. The power split of `sfb` is 5.77 mW clock network, 14.01 mW registers, 7.70
mW logic and 11.65 mW SRAMs (`make power-split`), that of `sfb_t8` 6.17, 14.95, 9.22 and 14.81
mW, and that of `sfb_135` 6.48, 15.45, 8.89 and 12.48 mW. The base's hold repair placed 619 delay
cells, 600 of them on SRAM inputs, and the grade's 599, 585 of them on SRAM inputs (`make
delay-cells`).

## Status

Closed:

- Release 1.4 (run 26): `make signoff SIGNOFF_FLAGS=--release` from a clean checkout of
  12bcba6 and an empty build folder gave SIGNOFF PASS for all eight revisions in 193 minutes.
  The hand-off views of the six revisions of release 1.3 equal run 21's record byte for byte
  (84 of 84), and the grade's views and final DEFs equal those that runs 23 and 24 judged; the
  record lists the SHA-256 of all 112 views.
- `sfb_135` (runs 22 and 23): the trial through global route at 7.407 ns with the base's RTL
  found no failing endpoint in any class (512x32 read +0.232 ns, engine +0.247, IDFT +0.181), so
  the grade has no RTL change and its latency stays 46 cycles. Two layout faults were fixed at
  their cause: a tie that spanned 2.3 mm of one placement band (a tie group now ends beyond 200
  um), and a channel island on an H-tree column (channel islands stand on the grid's columns).
  The whole sign-off run passed with the kit's extra DRC rules, setup +0.137 ns on input bank 2's
  read, hold +0.070 ns, 43.3 mW, and every project check, the abstract check against `sfb`
  included.
- `sfb_135_eco` (run 24): the existing ECO script moved the DAC bus and its 33 port buffers and
  nothing else, and the whole sign-off run passed with the ECO's budgets and the extra DRC rules;
  its abstract equals that of `sfb_eco`.
- Every macro channel of the grade holds a spare island (36 islands, 434 spares), and the
  floorplan check holds the grade to that and fails on a layout with two empty channels.
- The kit's extra DRC rules passed on `sfb_t8_eco`'s own GDS (run 25), so every released layout
  has now passed them.
- Release 1.3 (run 21), and releases 1.2, 1.1 and 1.0 before it, as their records state.
- Specification, interface, review table (findings R1 to R23), floorplan, pin order and
  integration notes (`doc/`), the bit-exact model (`model/`) and its generated cases
  (`tests/cases/`), the RTL (`rtl/`) with its locked testbench, and the flow from synthesis to
  GDS with scan, spares, power grid, own clock tree, clock trim, repair, routing, a hold repair on
  the extracted routes and fill (`flow/`, `Makefile`), the ECO and the metal-only stages (`eco/`).

Open:

- `sfb` was synthesized and placed with five nets kept for the release 1.3 change
  (`KEEP_NETS_sfb` in the Makefile), so its metal-only revisions tapped a base prepared for them.
  A later metal-only change of `sfb` can tap only what the released netlist holds. The grade
  keeps no such net. See [doc/integration.rst](doc/integration.rst).
- Two channels of `sfb` hold no spare island (input channel 1, between input banks 2 and 3, and
  the coarse channel), so a change there takes spares up to 482 um away. `sfb` stays as released;
  the grade has an island in both.
- The release runs' DRC leaves out the kit's extra rules (the sign-off command's bar for a
  release of this size). They passed on every layout in runs of its own (runs 13, 16 to 20, 23 to
  25).
- The clock tree of `sfb` has 844 cells against release 1.1's target of 750 (`signoff/pending`,
  the project's own key). Under the fanout limit of eight its 207 gates need at least 706 cells
  before any level above the leaves. The grade's tree has 848 cells and the derivative's 881.
- The grade's read keeps +0.137 ns: the clock trim left input banks 2 and 3 at 0.319 and 0.326
  ns of lead, under its aim of 0.33 to 0.36 ns, because no resize that it tried lowered its cost.
  The skew of `sfb` keeps 34 ps to the limit (0.566 ns), that of `sfb_t8` 18 ps (0.582 ns).
- The grade's global route has 36 gcells over capacity in the IDFT channel (3 in `sfb`), which
  detailed routing closes with no violation.
- The clock check lists SRAM clock pins slower than release 1.0's own figure, each within release
  1.0's slowest pin: three in `sfb` (0.4 to 3.6 ps), five in `sfb_t8` (0.7 to 3.2 ps) and two in
  `sfb_135` (0.2 and 0.8 ps).
- Survivors: two mutants in the pointer gates of bins 15 and 33 survive the twelve runs (the
  `gaps` run catches both, but a release counts the twelve runs alone), and one mutant in the
  ring survives every run. The twelve runs never read `STATUS` bit 9 or bits 31:28, so a mutant
  drawn in the metal revisions' new logic would survive a release count; the status bench catches
  such faults as an extra bench. See [doc/verification.rst](doc/verification.rst).
- The placed cell count of `sfb` is 9% over the 32,000 of the requirements at the smallest TAPS,
  410 spares included, with no cell added or cut to move it.
- The timing models leave out the resets' bounds (8 ns, 7 ns in the grade) and the crossings'
  maximum delays. The integration notes give the constraints that the top level must write for
  them; those were not run at a top level. The shift mode has no model.
- The sign-off command checks DRC without the density rules and treats the SRAMs as black boxes
  in DRC and LVS, and its RTL check rests on random cycles for part of the compare points (163 of
  16,305 in `sfb` and `sfb_135`); the equivalence check proves the netlists in full. These are the
  command's own notes.

## Use

The project needs the sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, the open
flow's IHP platform in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, ImageMagick (for the
pictures) and Python 3 with NumPy and pytest. Only SIGNOFF PASS from the sign-off command counts
as signed off. The synthesis, layout, simulation and equivalence tools, and which step each runs,
are listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs:

    make ci

It runs, for `sfb` and `sfb_t8`, the sign-off command's lock, design, bench, coverage and mutant
checks, the flow through global placement with its checks, the floorplan and scan check, the
four-state checks, the scan shift, the clock gate check and its failing case, the equivalence
proof of the placed netlist and the early sign-off of the placed design; for `sfb_135`, whose RTL
is the base's, the lock, design and bench checks, the flow through global placement with its
checks, the floorplan and scan check and the early sign-off; and once, the model's tests, the
level check's failing case, the failing cases of the floorplan, hand-off, abstract, four-state,
scan, clock, delay-cell and power-split checks, the metal revisions' design file on the patched
RTL (lock, design and bench), the status bench with its failing case, and the failing case of
the release record's view comparison. `build/` is scratch space and is never committed.

Every target below builds the base level `sfb`; `DESIGN=sfb_t8` selects the derivative and
`DESIGN=sfb_135` the speed grade, with their build folders `build/LEVEL` and `build/LEVEL_eco`.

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
| `make DESIGN=sfb_135 check-abstract`, `check-eco-abstract`, `test-check-abstract-moved`, `make test-check-abstract-fails` | the grade's abstract against `sfb`'s, its ECO revision's against `sfb_eco`'s, and the check's failing cases |
| `make endpoint-classes` | the worst setup and hold path of each class of endpoint at a stage (`CLASS_STAGE=`, global route by default) |
| `make signoff` | all eight revisions from a clean checkout to GDS, the project's checks, the hand-off views and their checks, and the sign-off command on each (`SIGNOFF_FLAGS=--release` for a release) |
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
