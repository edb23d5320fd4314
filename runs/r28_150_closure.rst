Run 28: the 150 MHz derivative signed off
=========================================

Run 28 is ``sfb_150`` built from the RTL by the flow of commit ac6f814 (final DEF
``b73d7ad9...``, GDS ``d07b6738...``), judged by one whole sign-off run with ``--record``
(``signoff run signoff/sfb_150.toml --out build/signoff-sfb_150 --record``). It gave SIGNOFF
PASS, 29 checks::

   PASS  bench        16 of 16 items passed, 44 s
   PASS  crossings    11 of 11 items passed, 136 s
   PASS  equiv        6 of 6 items passed, 155 s
   PASS  coverage     3 of 3 items passed, 185 s
   PASS  electrical   19 of 19 items passed, 205 s
   PASS  slack        36 of 36 items passed, 211 s
   PASS  power        4 of 4 items passed, 356 s
   PASS  mutants      2 of 2 items passed, 384 s
   PASS  routing      6 of 6 items passed, 610 s
   PASS  ir           2 of 2 items passed, 697 s
   PASS  lvs          10 of 10 items passed, 1024 s
   PASS  drc          3 of 3 items passed, 2500 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=48.394 period_ns=6.666 setup_slack_ns=0.41433 hold_slack_ns=0.061688 ...
   SIGNOFF PASS sfb_150: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC ran the kit's extra rules (862 rules, no violation). The command ran on its own, not from
``make DESIGN=sfb_150 signoff-base``, because that target stopped at the clock gate check, which
did not yet know the derivative's ten banks. Before it, the target had passed the floorplan and
scan check (211 of 211, placed and routed), the clock check (61 of 61), scan shift through all
eight chains with its failing case, the four-state checks with their failing case, and the
floorplan and clock checks' failing cases. The clock gate check then learned the banks and passed
on the same RTL (``GATES PASS``), and the hand-off views with their checks, shift models
included, passed on the same layout (``make DESIGN=sfb_150 handoff-checks``: ``TIMING MODEL
PASS: 1074 figures compared, 0 faults``).

What closed it
--------------

The trial (run 27) found no failing endpoint, so closure was the clock tree and one routing fault.

- **Tree stage trim.** Units 0.05 ns off their clock's mean are moved (0.08 ns in the base), in
  up to six rounds, so the register spread at global route went from 0.325 to 0.311 ns.
- **SRAM leads.** The drivers aim 0.018 ns above the 256x32 window's middle, and every macro is
  held to release 1.0's slowest clock pin, 0.0493 ns, with the tree and the routed trim bounded at
  0.049 ns. The first routed build left tap bank 0 at 0.303 ns: its own release 1.0 figure of
  0.0434 ns and a bound of 0.046 ns kept the trim from shrinking its buffer. With these settings
  the routed trim took every lead into 0.266 to 0.289 ns.
- **Antenna diode on the tree.** Detailed routing cured an antenna violation on the H-tree net
  ``clk_h4_5_net`` with a diode, which became its ninth load against the fanout limit of eight.
  The flow's final report showed ``clk_h4_5/X 8 9 -1 (VIOLATED)``, and the ECO stage's limit
  check stopped on it. The level now has detailed routing cure antenna violations by metal
  bridges alone. The routed block then had no antenna violation and no broken limit.

.. list-table::
   :header-rows: 1

   * - Build
     - Skew, slow (ns)
     - Registers (ns)
     - Leads (ns)
     - Flow setup / hold (ns)
     - Fault
   * - First routed build
     - 0.439
     - 0.332
     - 0.269 to 0.303
     - +0.551 / +0.072
     - tap bank 0's lead
   * - Leads freed
     - 0.402
     - 0.279
     - 0.266 to 0.289
     - +0.338 / +0.073
     - fanout of ``clk_h4_5``
   * - Bridges (run 28)
     - 0.402
     - 0.279
     - 0.266 to 0.289
     - +0.338 / +0.073
     - none

Against the targets
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - ``sfb_135``, run 23
     - ``sfb_150``, run 28
   * - Core clock
     - 7.407 ns
     - 6.666 ns
   * - SRAMs, multipliers
     - 11, 12
     - 16 (all 256x32), 12
   * - Setup, slow, ``func``
     - +0.137 ns
     - +0.414 ns
   * - Hold, fast, ``func`` and ``shift``
     - +0.070 ns
     - +0.062 ns
   * - Insertion, skew, ``clk``, slow, every sink
     - 2.041, 0.498 ns
     - 2.099, 0.402 ns
   * - SRAM leads, slow
     - 512x32 0.319 to 0.365 ns, 256x32 0.257 to 0.285 ns
     - 0.266 to 0.289 ns, every macro
   * - Longest ``set_max_delay``
     - 7.0 ns
     - 6.5 ns
   * - Modulator inputs, DAC outputs (hand-off top, slow)
     - +2.343, +2.766 ns
     - +1.765, +1.800 ns
   * - Power, typical, workload
     - 43.3 mW (56 mW limit)
     - 48.4 mW (62.5 mW limit)
   * - Placed standard cells, spares included
     - 36,318
     - 41,999 (314 spares)
   * - Clock tree cells
     - 848 (207 gates)
     - 923 (222 gates)
   * - Latency, throughput
     - 46 cycles, 2.0
     - 46 cycles, 2.0
   * - Die
     - 2751.84 x 1375.92 um
     - 2918.16 x 1459.08 um (4,257,829 um2)
   * - Static drop
     - 0.11%
     - 0.13%
   * - DRC, LVS
     - clean, clean
     - clean (extra rules too), clean

The endpoint classes on the routed block's extracted parasitics (``make DESIGN=sfb_150
endpoint-classes CLASS_STAGE=final``, the flow's own extraction) put the reads at +0.692 ns (input
banks), +0.751 ns (coarse) and +0.603 ns (tap bank 4), each macro between +0.603 and +0.790 ns,
against the budget of about +0.34 ns at sign-off. The engine keeps +0.338 ns (a tap's
coefficient to a pair sum), the scheduler +0.592 ns, the IDFT +0.682 ns and the core reset
+0.363 ns against its 6.5 ns bound. The worst hold is an SRAM input at +0.073 ns.

The placed count is 3,500 over the plan's estimate of 38,500. Against the grade's 36,318 the
routed netlist has 359 more flops and 15 more clock gates (the five more wrappers), 2,287 more
inverters, 758 more buffers, 1,850 more other gates, 242 more delay cells and 168 more ties. The
inverters and gates are what synthesis and repair built for the 6.666 ns period, and the delay
cells and ties serve the sixteen macros' inputs. Nothing was padded or cut. The sign-off's power split
is 7.76 mW clock network (923 cells), 17.06 mW registers, 11.28 mW logic and 12.29 mW SRAMs
(``make DESIGN=sfb_150 power-split``). At the tree stage, on placement wires with this run's
activity, the clock group drew 8.10 mW of 43.43 mW (``make DESIGN=sfb_150 clock-power``), which
is the base's 5.77 mW scaled to 150 MHz (7.21 mW) plus the five more macros and fifteen more
gates. The hold repair placed 851 delay cells, 834 of them on SRAM inputs (583 on write data), beside the
26 spare delay cells (``make DESIGN=sfb_150 delay-cells``).

Congestion by channel
---------------------

The global route of the routed placement, run again (``make DESIGN=sfb_150 pictures``)::

   CHANNEL IB0/IB1                          1358 gcells, demand  19.4%, 0 over capacity
   CHANNEL IB2/IB3                          1358 gcells, demand  19.7%, 0 over capacity
   CHANNEL IB4/IB5                          1358 gcells, demand  16.5%, 0 over capacity
   CHANNEL IB6/IB7                          1358 gcells, demand  15.6%, 0 over capacity
   CHANNEL T0/T1                            2425 gcells, demand  35.0%, 0 over capacity
   CHANNEL CB0/CB1                          1358 gcells, demand  29.2%, 0 over capacity
   CHANNEL T2/T3                            2450 gcells, demand  30.2%, 0 over capacity
   CHANNEL T4/T5                            2450 gcells, demand  31.2%, 0 over capacity
   CHANNEL between columns at x = 723 to 1273 um    15554 gcells, demand  23.4%, 6 over capacity
   CHANNEL between columns at x = 1975 to 2155 um    5050 gcells, demand  11.5%, 0 over capacity

The six gcells over capacity lie in the IDFT channel at about (1,110, 210) um, where the
scheduler and the input buffer's fills meet below the IDFT, against 36 in the grade's IDFT
channel. Detailed routing closed them with no violation.

.. figure:: r28_150_units.png

   Run 28, ``sfb_150`` routed: cells by unit.

.. figure:: r28_150_congestion.png

   Run 28, ``sfb_150`` routed: global-route demand over capacity.

.. figure:: r28_150_spares.png

   Run 28, ``sfb_150`` routed: 314 spare cells and 104 spare ties in 26 islands, one in every
   macro channel.

Not checked here
----------------

The sign-off command checks DRC without the density rules and treats the SRAMs as black boxes in
DRC and LVS, and its RTL check rests on random cycles for 164 of 18,962 compare points; the
equivalence check proves the netlist in full. The release run over all ten revisions has not
run.
