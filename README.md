# Woad-SFB

Woad-SFB is the nonuniform synthesis filter bank of a flexible-bandwidth satellite gateway
transmitter, one flat block (`woad_sfb`) in IHP SG13G2 at 120 MHz. Carriers of unequal bandwidth
arrive from the modulator on 64 narrow bins. A two-level tree of 8-branch polyphase synthesis banks,
served by one engine, merges them into a 60 MS/s composite band: level one builds coarse bins from
divided groups of narrow bins, and level two builds the composite band from eight coarse bins. A
register ring on its own clock loads the carrier plans, which change at a superframe strobe without
losing an output sample. A speed grade runs the same block at 135 MHz for 67.5 MS/s slices, and a
derivative with 256x32 memories runs at 150 MHz for 75 MS/s slices.

![Cells by unit in the routed base block of this tree, run 35](runs/r35_sfb_units.png)

The picture is the routed base block `sfb` of run 35
([runs/r35_meeting_rounds.rst](runs/r35_meeting_rounds.rst)), this tree's layout, its cells coloured by
unit and its 11 SRAMs outlined: input banks in the west column, the IDFT and the scheduler
between the columns, tap banks 0 and 1 and the coarse buffer in the middle, taps 2 to 5 in the
east with the final adder beside them, and the output stage in the south-east corner. The
150 MHz derivative is pictured in run 28's record and, on an earlier scheduler, in run 32's.

## Levels and releases

The same RTL and flow build four levels. The base level has spare cells and two metal-only
revisions that carry a late change of function on them, the speed grade is the base at a faster
clock, and the 150 MHz derivative holds its input bins and coarse buffer in 256x32 macros:

| Level | TAPS | SRAMs, multipliers | Core clock | Base | ECO revision (DAC bus on the east edge) | Metal-only revisions |
|---|---|---|---|---|---|---|
| `sfb` | 6 | 11, 12 | 8.333 ns | `sfb` | `sfb_eco` | `sfb_m1` on `sfb`, `sfb_eco_m1` on `sfb_eco` |
| `sfb_t8` | 8 | 13, 16 | 8.333 ns | `sfb_t8` | `sfb_t8_eco` | none |
| `sfb_135` | 6 | 11, 12 | 7.407 ns | `sfb_135` | `sfb_135_eco` | none |
| `sfb_150` | 6 | 16 (all 256x32), 12 | 6.666 ns | `sfb_150` | `sfb_150_eco` | none |

The metal revisions add `STATUS` bit 9 (`disabled_drop`) and the metal revision in `STATUS` bits
31:28, from a patch in `eco/` applied to a copy of the RTL (`make rtl-m1`), wired from the base's
spares with only Metal2 to Metal5 and Via1 to Via4 changed. The speed grade (`designs/sfb_135.json`)
is a drop-in for `sfb`, held to `sfb`'s abstract by a check of its own. The 150 MHz derivative
(`designs/sfb_150.json`) selects its memories by the define `SFB_BANKS_256`, which the Makefile
sets for that level alone and whose default leaves the other levels' netlists byte for byte. It
has its own outline (2918.16 x 1459.08 um), floorplan of three columns of pairs and timing models
of the shift mode beside the functional ones. It needed no other RTL change.

The scheduler of this tree differs from every release's: a node's round waits for its samples
until its lead is 1, level two starts three cycles after its start condition, and no earlier than
22 cycles after the last level-one slot booked by the nodes' first rounds, where a group of k first
rounds that meet books its last slot 16 x (k - 1) cycles after its last round became ready; a wide
bin holds more than one sample before the start only where node samples have been on the bus on
its phase; and a swap away from a plan whose level two never started ends (see
[doc/specification.rst](doc/specification.rst), Scheduling and Plan swap). The latency is 49 cycles
at every level, for a plan with several nodes too where no first rounds meet, 49 + 16 x (k - 1)
cycles where the last group of k first rounds meet, and 27 cycles after the first sample of a wide
carrier that fills last. Every level was laid out again on this RTL in run 35
([runs/r35_meeting_rounds.rst](runs/r35_meeting_rounds.rst)); the released layouts are those of
their release commits, and runs 32 to 34 hold the layouts of earlier start rules.

| Release | Commit | Contents | Release run |
|---|---|---|---|
| 1.5 | not released | `sfb_150` and `sfb_150_eco` on the previous scheduler; the eight revisions of 1.4 unchanged | not run |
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

Each level family has a table of its own. Mutants are counted over the twelve runs of the locked
testbench, as a release counts them. The port slacks are the worst of each bus at the slow corner
in the hand-off check's top-level timing of the block's own views, and insertion, skew and the
SRAM leads come from the project's clock check over every sink. "This tree" means the layouts of
commit ef74290, which later commits do not change, all of them from run 35. Each revision's
verdict and sign-off figures come from the release run of this tree (run 36,
[runs/r36_release_run.rst](runs/r36_release_run.rst)), and its DRC with the kit's extra rules from
a DRC run of its own on the same GDS in that run. A later commit adds the scheduler case
`due_order` to the extra benches of every sign-off configuration and changes no input of a layout
stage. On that commit the whole sign-off, not as a release run, gave SIGNOFF PASS again for all
ten revisions, built level by level from a fresh clone, with the same layouts and figures (run
37, [runs/r37_due_order.rst](runs/r37_due_order.rst)).

### 150 MHz derivative, this tree

The figures of `sfb_150` and `sfb_150_eco` come from the layouts that this tree builds (run 35),
judged in its release run (run 36). Release 1.5's candidate layouts of the previous scheduler, never released, are recorded
in runs 28 and 29 with the extra rules, and the trial through global route in run 27
([runs/r27_150_trial.rst](runs/r27_150_trial.rst)).

| Target | Limit | `sfb_150` | `sfb_150_eco` |
|---|---|---|---|
| Sign-off verdict, `--release` | SIGNOFF PASS | PASS | PASS (frozen 7 of 7) |
| Core clock | 150 MHz | 6.666 ns | 6.666 ns |
| SRAMs, multipliers | 16 (all 256x32), 12 | 16, 12 | 16, 12 |
| Power, typical corner, workload | at most 62.5 mW | 48.9 mW | 48.9 mW |
| Setup, slow corner, `func` | not below 0 | +0.528 ns | +0.477 ns |
| Hold, fast corner, `func` and `shift` | at least +0.05 ns | +0.064 ns | +0.064 ns |
| Longest `set_max_delay` | at most 6.5 ns | 6.5 ns | 6.5 ns |
| Clock insertion, `clk`, slow, every sink | at most 3.0 ns | 2.165 ns | the base's tree |
| Clock skew, `clk`, slow, every sink | at most 0.6 ns | 0.529 ns | the base's tree |
| SRAM lead, slow, every macro | 0.25 to 0.30 ns | 0.261 to 0.297 ns | the base's |
| Modulator bus input delay | 3.3 ns, ECO 4.2 ns | +1.371 ns | +0.471 ns |
| DAC bus output delay | 3.0 ns, ECO 3.8 ns | +2.266 ns | +1.332 ns |
| Latency | at most 52 cycles | 49 cycles | 49 |
| Cycles per composite sample | 2.0 | 2.0 (6,768 cycles, 3,384 samples) | 2.0 |
| Placed standard cells | reported, spares included | 41,613 with 418 spares | 33 moved |
| Clock tree cells (buffers and gates) | reported | 938 (222 gates) | unchanged |
| Die | 2:1 at 52%, frozen at the first placement | 2918.16 x 1459.08 um | unchanged |
| Static IR drop | at most 0.2% per rail, the block's share of the 3% | 0.083%, 0.057% | 0.083%, 0.057% |
| DRC, LVS | clean with the kit's extra rules, clean | clean with the extra rules, clean | clean with the extra rules, clean |
| Coverage, lines and branches | 90% each | 99.5%, 98.5% | same |
| Mutants caught, twelve runs | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 |

### Base, this tree

The figures of `sfb`, `sfb_eco`, `sfb_m1` and `sfb_eco_m1` come from the layouts that this tree
builds (run 35, [runs/r35_meeting_rounds.rst](runs/r35_meeting_rounds.rst)), judged in its release
run (run 36). Release 1.3's layouts of the previous scheduler are
recorded in runs 16 to 19 and 26.

| Target | Limit | `sfb` | `sfb_eco` | `sfb_m1` | `sfb_eco_m1` |
|---|---|---|---|---|---|
| Sign-off verdict, `--release` | SIGNOFF PASS | PASS | PASS (frozen 7 of 7) | PASS | PASS |
| Core clock | 120 MHz | 8.333 ns | 8.333 ns | 8.333 ns | 8.333 ns |
| Power, typical corner, workload | at most 50 mW | 39.4 mW | 39.4 mW | 39.4 mW | 39.4 mW |
| Setup, slow corner, `func` | at least +0.8 ns (`sfb`), not below 0 | +1.003 ns | +1.003 ns | +1.003 ns | +1.003 ns |
| Hold, fast corner, `func` and `shift` | at least +0.05 ns | +0.062 ns | +0.062 ns | +0.062 ns | +0.062 ns |
| New paths of the metal revisions, slow setup, fast hold | not below 0, at least +0.05 ns |  |  | +3.295, +0.257 ns | +3.295, +0.257 ns |
| Longest `set_max_delay` | at most 8.0 ns | 8.0 ns | 8.0 ns | 8.0 ns | 8.0 ns |
| Clock insertion, `clk`, slow, every sink | at most 3.0 ns | 2.034 ns | the base's tree | the base's tree | the base's tree |
| Clock skew, `clk`, slow, every sink | at most 0.6 ns | 0.532 ns | the base's tree | the base's tree | the base's tree |
| SRAM lead, slow, 512x32 | at least 0.30 ns | 0.311 to 0.344 ns | the base's | the base's | the base's |
| SRAM lead, slow, 256x32 | 0.25 to 0.30 ns | 0.259 to 0.286 ns | the base's | the base's | the base's |
| Modulator bus input delay | 3.3 ns, ECO 4.2 ns | +3.264 ns | +2.364 ns | +3.264 ns | +2.364 ns |
| DAC bus output delay | 3.0 ns, ECO 3.8 ns | +3.728 ns | +2.950 ns | +3.728 ns | +2.950 ns |
| Latency | at most 52 cycles | 49 cycles | 49 | 49 | 49 |
| Cycles per composite sample | 2.0 | 2.0 (6,768 cycles, 3,384 samples) | 2.0 | 2.0 | 2.0 |
| Placed standard cells | `sfb` at most 35,700 | 35,569 with 546 spares | 33 moved | 0 added, removed, moved or resized | the same |
| Clock tree cells (buffers and gates) | `sfb` at most 750 | 853 (207 gates), missed | unchanged | unchanged | unchanged |
| Die, pins | 2:1 at 52%, frozen | 2751.84 x 1375.92 um | unchanged | unchanged | unchanged |
| Static IR drop | at most 0.2% per rail, the block's share of the 3% | 0.064%, 0.048% | 0.064%, 0.048% | 0.064%, 0.048% | 0.064%, 0.048% |
| DRC, LVS | clean, no waiver | clean with the extra rules, clean | clean with the extra rules, clean | clean with the extra rules, clean | clean with the extra rules, clean |
| Masks changed against the base | Metal1 to Metal5, Via1 to Via4 at most |  |  | Metal2 to Metal5, Via1 to Via4 | Metal2 to Metal5, Via1 to Via4 |
| Coverage, lines and branches | 90% each | 99.5%, 98.5% | same | 99.5%, 98.5% | same |
| Mutants caught, twelve runs | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | 26, 16 | 26 of 30, 16 of 20 | 26, 16 |

### Eight-tap derivative, this tree

The figures of `sfb_t8` and `sfb_t8_eco` come from the layouts that this tree builds (run 35),
judged in its release run (run 36). Release 1.2's layouts of the previous scheduler are recorded
in runs 13 to 15 and 25.

| Target | Limit | `sfb_t8` | `sfb_t8_eco` |
|---|---|---|---|
| Sign-off verdict, `--release` | SIGNOFF PASS | PASS | PASS (frozen 7 of 7) |
| Core clock | 120 MHz | 8.333 ns | 8.333 ns |
| Power, typical corner, workload | at most 50 mW | 45.1 mW | 45.1 mW |
| Setup, slow corner, `func` | not below 0 | +0.724 ns | +0.724 ns |
| Hold, fast corner, `func` and `shift` | at least +0.05 ns | +0.084 ns | +0.084 ns |
| Longest `set_max_delay` | at most 8.0 ns | 8.0 ns | 8.0 ns |
| Clock insertion, `clk`, slow, every sink | at most 3.0 ns | 2.199 ns | the base's tree |
| Clock skew, `clk`, slow, every sink | at most 0.6 ns | 0.444 ns | the base's tree |
| SRAM lead, slow, 512x32 | at least 0.30 ns | 0.325 to 0.344 ns | the base's |
| SRAM lead, slow, 256x32 | 0.25 to 0.30 ns | 0.251 to 0.294 ns | the base's |
| Modulator bus input delay | 3.3 ns, ECO 4.2 ns | +3.469 ns | +2.569 ns |
| DAC bus output delay | 3.0 ns, ECO 3.8 ns | +3.599 ns | +2.928 ns |
| Latency | at most 52 cycles | 49 | 49 |
| Cycles per composite sample | 2.0 | 2.0 | 2.0 |
| Placed standard cells | reported | 40,199 | 33 moved |
| Clock tree cells (buffers and gates) | reported | 891 (215 gates) | unchanged |
| Die, pins | 2:1 at 52%, frozen | 2918.16 x 1459.08 um | unchanged |
| Static IR drop | at most 0.2% per rail, the block's share of the 3% | 0.093%, 0.106% | 0.093%, 0.106% |
| DRC, LVS | clean, no waiver | clean with the extra rules, clean | clean with the extra rules, clean |
| Coverage, lines and branches | 90% each | 99.6%, 98.8% | same |
| Mutants caught, twelve runs | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 |

### Speed grade, this tree

The figures of `sfb_135` and `sfb_135_eco` come from the layouts that this tree builds (run 35),
judged in its release run (run 36). Release 1.4's layouts of the previous scheduler are recorded in runs 23, 24 and 26.

| Target | Limit | `sfb_135` | `sfb_135_eco` |
|---|---|---|---|
| Sign-off verdict, `--release` | SIGNOFF PASS | PASS | PASS (frozen 7 of 7) |
| Core clock | 135 MHz | 7.407 ns | 7.407 ns |
| Power, typical corner, workload | at most 56 mW | 43.6 mW | 43.6 mW |
| Setup, slow corner, `func` | not below 0 | +0.153 ns | +0.153 ns |
| Hold, fast corner, `func` and `shift` | at least +0.05 ns | +0.068 ns | +0.068 ns |
| Longest `set_max_delay` | at most 7.0 ns | 7.0 ns | 7.0 ns |
| Clock insertion, `clk`, slow, every sink | at most 3.0 ns | 2.019 ns | the base's tree |
| Clock skew, `clk`, slow, every sink | at most 0.6 ns | 0.458 ns | the base's tree |
| SRAM lead, slow, 512x32 | at least 0.30 ns | 0.322 to 0.361 ns | the base's |
| SRAM lead, slow, 256x32 | 0.25 to 0.30 ns | 0.262 to 0.284 ns | the base's |
| Modulator bus input delay | 3.3 ns, ECO 4.2 ns | +2.403 ns | +1.503 ns |
| DAC bus output delay | 3.0 ns, ECO 3.8 ns | +2.918 ns | +2.079 ns |
| Latency | at most 52 cycles | 49 | 49 |
| Cycles per composite sample | 2.0 | 2.0 | 2.0 |
| Placed standard cells | at most 37,000 (the plan) | 36,420 with 578 spares | 33 moved |
| Clock tree cells (buffers and gates) | reported | 854 (207 gates) | unchanged |
| Die, pins | those of `sfb` | `sfb`'s abstract, by the abstract check | `sfb_eco`'s abstract |
| Static IR drop | at most 0.2% per rail, the block's share of the 3% | 0.100%, 0.077% | 0.100%, 0.077% |
| DRC, LVS | clean, no waiver | clean with the extra rules, clean | clean with the extra rules, clean |
| Coverage, lines and branches | 90% each | 99.5%, 98.5% | same |
| Mutants caught, twelve runs | 26 of 30, 14 of 20 in control | 26 of 30, 16 of 20 | 26 of 30, 16 of 20 |

## Status

Closed:

- Level two's start where first rounds meet: rounds that become ready less than 16 cycles after
  the last booked slot form a group, booked as if every round of the group were ready only as
  late as the last, so two or seven nodes on one phase whose samples come in another order from
  the second period on lose nothing (`start_pair`, `start_seven`, `start_seven_wide`). A wide bin
  holds more than one sample only where node samples have been on its phase, so one node and a
  wide carrier that never meet give 51 cycles (`latency_wide`, 67 on the previous RTL), and a
  marked wide bin holds two to four samples by the number of nodes, which a burst of four or seven
  nodes needs (`start_wide_late`, `start_seven_late`; the first also failed on the previous RTL).
  The first sixteen scheduler cases pass at every level, each of the start cases fails on the
  previous RTL or on a copy without the rule it holds, and the twelve locked runs pass with a
  latency of 49 cycles (run 35).
- The order of due nodes: `due_order` drives two nodes with different bins that are due in the
  same level-one slot with the higher index at the lower lead. It passes on the RTL of every level
  and of the metal revisions, and it fails on a copy of the RTL whose comparison of a due node
  against the nodes above it is inverted (line 367 of `rtl/sfb_scheduler.sv`), which passes every
  other run and case: the node with the lower lead then also claims the other node's bins, and
  `STATUS` reads `underflow` at the end (run 37).
- The specification and the interface state the start rule, the orders of later samples for which
  nothing is lost, the latency (49 + 16 x (k - 1) cycles for a last group of k first rounds, 27
  cycles after the first sample of a wide carrier that fills last), and the lead that the modulator
  keeps for node rounds that it holds back behind old samples of another bin (2n + 1 level-two
  rounds with n nodes), which a boundary at which every carrier keeps its own rate does not need.
- The release run of this tree, `make signoff SIGNOFF_FLAGS=--release` in a fresh clone, gave
  SIGNOFF PASS for all ten revisions (`sfb`, `sfb_eco`, `sfb_m1`, `sfb_eco_m1`, `sfb_t8`,
  `sfb_t8_eco`, `sfb_135`, `sfb_135_eco`, `sfb_150`, `sfb_150_eco`), and every project check that
  it runs passed (run 36). Every revision is within the block's IR-drop share of 0.2% per rail,
  and the kit's extra DRC rules ran clean on every revision's GDS in runs of their own.
- Every base layout passes the project's clock check, with skew over every sink of 0.444 to 0.532
  ns and every SRAM lead in its window. `sfb` places 35,569 standard cells against 35,700 and
  `sfb_135` 36,420 against the plan's 37,000.
- The metal revisions' patch applies exactly to the new RTL, and the ECO and metal-only scripts
  run on the new layouts, so none is left unused.
- CI: `bash .ci/run` on a fresh clone of commit 8cfa5a5 with an empty `HOME`: 47 steps passed
  and none failed in 13 minutes, `due_order` among the scheduler cases at six and eight taps (run
  37). Later commits change only documents.
- `sfb_150`'s outline stays frozen at 2918.16 x 1459.08 um (4,257,829 um2).
- Release 1.4 (run 26), and releases 1.3, 1.2, 1.1 and 1.0 before it, as their records state, on
  the previous scheduler.
- Specification, interface, review table (findings R1 to R27), floorplan, pin order and
  integration notes (`doc/`), the bit-exact model (`model/`) and its generated cases
  (`tests/cases/`), the RTL (`rtl/`) with its locked testbench, and the flow from synthesis to
  GDS with scan, spares, power grid, own clock tree, clock trim, repair, routing, a hold repair on
  the extracted routes and fill (`flow/`, `Makefile`), the ECO and the metal-only stages (`eco/`).

Open:

- This tree has no release number. Release 1.5 (`sfb_150` on the previous scheduler) was not
  released.
- The release run's own lock check had no locked limits beside its clone and was not applicable;
  the lock check passed for every revision in the working tree (run 36).
- `sfb`'s clock tree has 853 cells against release 1.1's target of 750 (`signoff/pending`, the
  project's own key).
- The whole sign-off of the commit that adds `due_order` (run 37, SIGNOFF PASS for all ten
  revisions) was not a release run; the last release run is that of commit bb9bde3 (run 36).
- `due_order` catches the inverted comparison of due nodes through the bins that the round claims.
  The same fault's other two effects, the old mark that a round takes during a swap and the
  round-robin order after a due pick, are not driven on their own, and no case has due nodes at
  different leads during a swap.
- The modulator's lead rule for held-back rounds is derived, and no case drives several nodes at
  an ordinary boundary at that lead. The starts with several nodes use one set of phases each,
  the groups were not driven at a round ready exactly 16 cycles after the last booked slot, and
  the samples that a marked wide bin holds are derived and driven at four and seven nodes only.
- Known mutant survivors of the twelve locked runs in the release run of `sfb` (26 of 30, 16 of
  20 in control): `u_scheduler.start_waited` stuck at 1 and two in the wide-bin marks (the
  scheduler cases catch all three), bookings while level two runs (equivalent under the
  interface's rules), two in the pointer gates of bins 15 and 33 (the `gaps` run catches both),
  one in the ring that every run misses, and `u_engine.pair_valid_q` never reset. See
  [doc/verification.rst](doc/verification.rst).
- `sfb` was synthesized and placed with five nets kept for the metal revisions
  (`KEEP_NETS_sfb` in the Makefile), and two channels of `sfb` hold no spare island.
- The timing models leave out the resets' bounds and the crossings' maximum delays, which the
  integration notes give for the top level to write; those were not run at a top level. The
  shift models carry no arc for `scan_en`, `scan_mode` and the resets, which the shift mode holds
  constant, and the released revisions have no shift model.
- The sign-off command checks DRC without the density rules and treats the SRAMs as black boxes
  in DRC and LVS, and its RTL check rests on random cycles for part of the compare points (162 of
  16,335 in `sfb`); the equivalence check proves the netlists in full. These are the command's
  own notes.

## Use

The project needs the sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, the open
flow's IHP platform in `$FLOW_HOME`, OpenROAD, Verilator, KLayout, ImageMagick (for the
pictures) and Python 3 with NumPy and pytest. Only SIGNOFF PASS from the sign-off command counts
as signed off. The synthesis, layout, simulation and equivalence tools, and which step each runs,
are listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs:

    make ci

It runs, for `sfb` and `sfb_t8`, the sign-off command's lock, design, bench, coverage and mutant
checks, the scheduler cases' regeneration and their run on the RTL (`make sched-cases`,
`make sched-bench`), the flow through global placement with its checks, the floorplan and scan check, the
four-state checks, the scan shift, the clock gate check and its failing case, the equivalence
proof of the placed netlist and the early sign-off of the placed design; for `sfb_135`, whose RTL
is the base's, the lock, design and bench checks, the flow through global placement with its
checks, the floorplan and scan check and the early sign-off; for `sfb_150`, the lock, design,
bench, coverage and mutant checks, the flow through global placement with its checks, the
floorplan and scan check, the equivalence proof of the placed netlist and the early sign-off; and
once, the model's tests, the
level check's failing case, the failing cases of the floorplan, hand-off, abstract, four-state,
scan, clock, delay-cell and power-split checks, the metal revisions' design file on the patched
RTL (lock, design and bench), the status bench with its failing case, and the failing case of
the release record's view comparison. `build/` is scratch space and is never committed.

Every target below builds the base level `sfb`; `DESIGN=sfb_t8` selects the eight-tap
derivative, `DESIGN=sfb_135` the speed grade and `DESIGN=sfb_150` the 150 MHz derivative, with
their build folders `build/LEVEL` and `build/LEVEL_eco`.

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
| `make signoff` | all ten revisions from a clean checkout to GDS, the project's checks, the hand-off views and their checks, and the sign-off command on each (`SIGNOFF_FLAGS=--release` for a release) |
| `make signoff-level` | the same for the level that `DESIGN` names |
| `make check-floorplan`, `make check-clock-tree`, `make scan-shift`, `make equivalence`, `make test-check-level` | single checks |
| `make pictures` | the routed block with its cells coloured by unit, its global-route congestion with each channel's demand, and its spare islands, as PNGs in `build/sfb/final/` (`PICTURE_STAGE=place_detail` for the placed block) |
| `make power-split` | the sign-off power table split into clock network, registers, combinational logic and SRAMs (`POWER_TABLE=` another table) |
| `make eco-checks`, `make check-eco-changes` | the ECO layout's checks, and the cells that the ECO changed |
| `make gate-check` | the workload with a checker that holds every clock gate's pulses to the model's loads |
| `make delay-cells` | the routed netlist's delay cells by class of path (`DELAY_NETLIST=` another netlist) |
| `make clock-power` | a stage's power by group at the typical corner on placement wires (`POWER_STAGE=`, `POWER_ACTIVITY=`) |
| `python3 scripts/hold_shares.py`, `python3 scripts/power_estimate.py --table T` | each register group's hold share on the workload, and the power estimate from a sign-off power table |

Cases are regenerated with `python3 model/gen_cases.py`, the eight-tap derivative's with
`python3 model/gen_cases.py --taps 8 --out tests/cases/t8` and
`python3 model/gate_loads.py --taps 8 --case t8/workload`, and the bank bench's cases and the
150 MHz derivative's gate loads with `python3 model/gen_bank_cases.py` and
`python3 model/gate_loads.py --banks-256 --out tests/cases/b256`, and the scheduler cases with
`python3 model/gen_sched_cases.py` (`--taps 8 --out tests/cases/t8/sched` for the eight-tap
level).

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
