# Woad-SFB

Woad-SFB is the nonuniform synthesis filter bank of a flexible-bandwidth satellite gateway
transmitter, one flat block (`woad_sfb`) in IHP SG13G2 at 120 MHz. Carriers of unequal bandwidth
arrive from the modulator on 64 narrow bins. A two-level tree of 8-branch polyphase synthesis banks,
served by one engine, merges them into a 60 MS/s composite band: level one builds coarse bins from
divided groups of narrow bins, and level two builds the composite band from eight coarse bins. A
register ring on its own clock loads the carrier plans, which change at a superframe strobe without
losing an output sample.

![Placed layout, run 1](runs/r01_placed_taps6.png)

The picture is the placed design at TAPS 6 from run 1 ([runs/r01_taps.rst](runs/r01_taps.rst)),
before the clock tree and routing.

## Targets and results

Figures come from commit 7c5affa unless a row names another run.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Core clock, slow corner | 8.333 ns | placed WNS +0.845 ns (ideal clocks) | run 1 |
| Cycles per composite sample | at most 2.0 | 2.0 (6,768 cycles, 3,384 samples) | bench, workload run |
| Latency, both levels | at most 52 cycles | 46 cycles | bench, latency run |
| Placed cells | about 32,000 | 33,469 before the clock tree | run 1 |
| SRAM macros | 11 to 15 (TAPS 6 to 10) | 11 (TAPS 6) | run 1 |
| Utilization at first placement | 52% | 51.6% | run 1 |
| Clock insertion, skew | 3.0 ns, 0.6 ns | not built yet | |
| Hold, slow and fast | 0 ns | not run yet | |
| Coverage, lines and branches | 90% each | 99.7%, 98.9% | sign-off coverage check |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | sign-off mutant check |
| Static IR drop | 3% per rail | not run yet | |
| DRC, LVS | clean | not run yet | |

## Status

Closed:

- Specification, interface and review table (`doc/`), bit-exact model (`model/`) and twelve
  generated cases (`tests/cases/`).
- Full RTL at TAPS 6 (`rtl/`), and the self-checking testbench (`tb/`).
- Constraints for `func` and `shift` (`constraints/`), and the flow through detailed placement with
  scan stitching (`flow/`, `Makefile`).

- Coverage and mutants at the sign-off command's bars; two mutants survive (lost resets that the
  reset synchronizers hide) and are listed in [doc/verification.rst](doc/verification.rst).

Open:

- The clock tree, routing, GDS and the whole sign-off run.
- RTL freeze.
- The ECO revision.

The design is not signed off.

## Use

The project needs the sign-off command `signoff`, the IHP SG13G2 kit in `$PDK_ROOT`, the open
flow's IHP platform in `$FLOW_HOME`, OpenROAD, Yosys, Verilator, KLayout and Python 3 with NumPy and
pytest. The synthesis, layout, simulation and equivalence tools, and which step each runs, are
listed in [tools/README.rst](tools/README.rst).

The test command, which CI runs:

    make ci

It runs the sign-off command's lock, design, bench and mutant checks, the model's tests, the flow
through global placement with its checks, the floorplan and scan check (and its failing case), the
equivalence proof of the placed netlist, and the early sign-off of the placed design. `build/` is
scratch space and is never committed.

Other targets: `make all` (through detailed placement and a picture), `make synth`, one target per
stage, `make check-floorplan`, `make equivalence`. Cases are regenerated with
`python3 model/gen_cases.py`.

## Documents

- [doc/specification.rst](doc/specification.rst): the plan as specified, with arithmetic,
  scheduling, swaps, latency, clocks and crossings.
- [doc/interface.rst](doc/interface.rst): ports, the register ring and its registers, resets and
  what happens when requests meet.
- [doc/design_review.rst](doc/design_review.rst): review findings and what covers each.
- [doc/floorplan.rst](doc/floorplan.rst), [doc/pin_order.rst](doc/pin_order.rst): floorplan,
  channels, grid and the pin order.
- [doc/model.rst](doc/model.rst), [doc/verification.rst](doc/verification.rst): the model and the
  test plan.
- [runs/runs.rst](runs/runs.rst): the runs and their records.
