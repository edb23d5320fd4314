Run 9: release 1.1, clock power and area
========================================

Release 1.0 drew 64.1 mW on the workload at the typical corner, and two thirds of it went to
the clock. Run 9 is the base revision with the two changes of release 1.1, built from the RTL by
the flow of commit 8d9d400 and judged by one whole sign-off run with ``--record``:

- clock gates on every register group of eight bits or more that holds its value in at least a
  quarter of the workload's cycles and has a load condition, each gate in place of its group's
  data-path enable;
- a clock tree whose leaf trees are sized from their sinks, followed by a clock trim stage on the
  routed block.

The run gave SIGNOFF PASS, 29 checks, at 38.8 mW::

   PASS  bench        16 of 16 items passed, 45 s
   PASS  coverage     3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  power        4 of 4 items passed, 380 s
   PASS  slack        36 of 36 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed, 846 s
   PASS  lvs          11 of 11 items passed, 1223 s
   PASS  drc          3 of 3 items passed, 3056 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=38.834 period_ns=8.333 setup_slack_ns=1.0758 hold_slack_ns=0.061943 ...
   SIGNOFF PASS sfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks passed on the same layout: floorplan and scan targets (179 of 179, placed
and routed), the clock check (35 of 35, and 46 of 46 on the same block once it also held each
SRAM's driver to release 1.0's size), scan shift through all eight chains, the four-state reset
check on RTL and netlist, the clock gate check, and the hand-off views and their checks.

Estimate before the RTL change
------------------------------

Before any RTL changed we estimated the result from release 1.0's sign-off power table, the hold
shares of every register group on the workload (``scripts/hold_shares.py``, a trace of the locked
bench on release 1.0's RTL) and the typical Liberty (``scripts/power_estimate.py``, which writes
the tables with ``--gated tests/cases/power/gated_release_1_1.txt``). The new tree alone came to
49.1 mW, 0.9 mW under the goal, which was not enough. Gating every group over the bars (142
groups, a bin's 6-bit fill count and 5-bit write pointer counted as one 11-bit group with two
gates) gave 44.8 mW, and the ECO revision's longer DAC bus adds 0.006 mW, so the work went ahead
5.2 mW under the goal.

.. list-table::
   :header-rows: 1

   * - Part (mW)
     - Release 1.0, measured
     - Estimate, tree alone
     - Estimate, gates as built
     - Run 9, measured
   * - Clock network
     - 21.95
     - 7.15
     - 6.36
     - 5.65
   * - Registers
     - 21.91
     - 21.68
     - 18.13
     - 13.68
   * - Combinational
     - 8.02
     - 8.02
     - 8.02
     - 7.86
   * - SRAMs
     - 12.26
     - 12.26
     - 12.26
     - 11.65
   * - Total
     - 64.14
     - 49.11
     - 44.77
     - 38.83

The registers came out 4.5 mW below the estimate. The estimate priced only the clock pins of the
gated flops, at their groups' hold shares on release 1.0's activity, and kept every register of
release 1.0, while the result line of the output stage lost three of its seven entries (96
flops). We did not split the rest of the difference further, nor the 0.6 mW that the SRAMs draw
less. The measured split comes from ``make power-split`` on the sign-off's own power table.

Clock gates
-----------

The RTL gained 190 gates, 207 in all (the table of gated groups is in the specification's clock
section):

- 130 in the input buffer, two for each of the 64 bins (fill count, write pointer), one for the
  port registers and one for the round's starved inputs;
- 33 in the eleven SRAM wrappers (write registers, read address, capture flops);
- 25 in the scheduler, the credit unit, the IDFT, the coarse buffer and the ring;
- 2 in the output stage (result line, ``out_data``).

Five groups of eight bits or more hold in at least a quarter of the cycles but have no load
condition to replace (``fifo_data``, ``coarse_data``, ``ready_q``, ``due_q``, ``just_before_q``),
and stay ungated. Every gate's pulses on the workload equal the loads that the model gives
(``make gate-check``), and the check fails on four gates tied high, one at a time. Synthesis gives
30,079 cells (31,055 in release 1.0) and 4,248 flip-flops (4,333).

Clock tree
----------

The trunk and the H-tree stay on Metal4 and Metal5 at double width. Below each tap, the flow grows
a tree from its sinks up in groups of at most eight, each buffer the smallest that keeps the
transition at its loads within 0.20 ns at the slow corner. Regions of fewer than ten sinks join
their neighbour, and their H-tree branches are not built. Clock gates drive up to eight flops
directly, or up to three buffers beside them. A balance pass sizes buffers, a trim pass moves a
group by one level where it gains at least 0.04 ns, and each SRAM's buffer gets a driver of its own
that sets its lead. After detailed routing, the clock trim stage resizes SRAM buffers and drivers
on the extracted block and reroutes only their nets. In this run it changed seven cells in front of
three SRAMs in two rounds, and a third round found nothing more. Three SRAMs' own buffers went
from ``buf_16`` to ``buf_8``, release 1.0's size for every SRAM::

   Clock trim round 0: skew at slow 0.550 ns (registers 0.410), at fast 0.259 ns (registers 0.212),
     mean 1.811 ns, 256x32 leads 0.244 to 0.276 ns, 512x32 leads 0.316 to 0.347 ns
   Clock trim round 2: skew at slow 0.538 ns (registers 0.410), at fast 0.259 ns (registers 0.212),
     mean 1.811 ns, 256x32 leads 0.264 to 0.276 ns, 512x32 leads 0.316 to 0.336 ns

.. list-table::
   :header-rows: 1

   * - Figure (flow's clock check, routed)
     - Release 1.0
     - Run 9
   * - Tree cells
     - 1,433: 567 ``buf_16``, 849 ``buf_8``, 17 gates
     - 840: 59 ``buf_16``, 123 ``buf_8``, 127 ``buf_4``, 295 ``buf_2``, 29 ``buf_1``, 207 gates
   * - Insertion, ``clk``, slow and fast (ns)
     - 2.227, 0.994
     - 2.073, 0.918
   * - Skew over every sink, slow and fast (ns)
     - 0.438, 0.214
     - 0.538, 0.259
   * - Skew over the flip-flops, slow and fast (ns)
     - 0.299, 0.151
     - 0.410, 0.212
   * - 512x32 leads at slow (ns, at least 0.30)
     - 0.256 to 0.299
     - 0.316 to 0.336
   * - 256x32 leads at slow (ns, 0.25 to 0.30)
     - 0.245 to 0.291
     - 0.264 to 0.276
   * - SRAM clock pin transition at slow (ns)
     - 0.043 to 0.049
     - 0.038 to 0.049
   * - Clock pin slew at typical (sign-off, ps)
     - 42.7
     - 121.4

Release 1.0's leads come from the same check run on its routed block afterwards. Five of its
512x32 macros led by less than the 0.30 ns that we now require, and one 256x32 by less than
0.25 ns. Four macros' clock pins are 0.4 to 3.7 ps slower than in release 1.0 (the coarse buffer
2.5 ps, tap banks 0, 2 and 3 by 0.6, 3.7 and 0.4 ps), each still within release 1.0's slowest pin
(0.049 ns); the clock check lists them. The SRAM reads keep +1.076 ns of setup, against +0.919
in release 1.0, so the macros' access times did not cost the read path its margin.

The tree has 840 cells against the target of 750. Its 633 buffers lie under the 680 that the plan
priced, but the gating rule gave 190 new gates where the plan counted 64, and each gate is a tree
cell. A count of the tree on the routed DEF shows the target out of reach with these gates. Under
the fanout limit of eight, the 3,657 registers behind the 207 gates need at least 380 buffers in
the gated trees (450 are placed), the 451 ungated registers of ``clk`` at least 57 leaf buffers and
the 140 of ``ring_clk`` at least 18, and the trunk and H-tree take 33 and the SRAMs' own buffers 11.
That is 706 cells before any level above the leaves, any SRAM driver and any buffer that a gate's
weak output needs (``sg13g2_slgcp_1`` drives about as well as ``sg13g2_buf_1``).

Timing and hold repair
----------------------

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0 (run 6)
     - Run 9
   * - Setup, slow, ``func`` (ns)
     - +0.919, coarse-buffer reads
     - +1.076, input-bin reads (``u_input.g_bank[2]``)
   * - Hold, fast, ``func`` and ``shift`` (ns)
     - +0.063
     - +0.062, a scan path (``operand_tag_q[2]`` to ``pair_tag_q[2]``)
   * - Hold, slow (ns)
     - +0.160
     - +0.194
   * - Clock latency, sign-off's figure (ns)
     - 1.961
     - 1.777
   * - Port skew at slow (ns)
     - 0.079
     - 0.156

Delay cells by class of path (``make delay-cells`` on the final netlists):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Run 9
   * - SRAM inputs
     - 627
     - 619
   * - Modulator ports (``in_data``, ``in_valid``)
     - 16
     - 2
   * - Other ports (``scan_in``)
     - 3
     - 1
   * - Scan paths
     - 0
     - 1
   * - Register to register
     - 0
     - 0
   * - All
     - 646
     - 623

The SRAM inputs keep their delay cells, since the SRAMs still lead their registers by 0.26 to
0.34 ns. The modulator inputs needed 2 delay cells where release 1.0 needed 16. Their port
registers now sit behind the port gate, and their clocks arrive at 1.67 to 1.90 ns at the slow
corner against the flops' mean of 1.81 ns, from which the port budgets count. We did not trace
which arrival gave which change.

Area
----

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Release 1.0
     - Run 9
   * - Placed cells (target at most 35,700)
     - 36,400
     - 34,417
   * - Standard-cell area (um2)
     - 606,396
     - 567,748
   * - Utilization
     - 52.4%
     - 51.4%
   * - Wire length (um)
     - 2,110,204
     - 2,071,969
   * - Static drop, ``VDD``
     - 0.11%
     - 0.07%

The layout pictures of this run are ``r09_routed.png``, ``r09_units.png`` (cells by unit) and
``r09_congestion.png`` (global-route demand, 3 of 72,962 gcells above 100%, worst 150% on
Metal2).

On the way
----------

- A sign-off run of an earlier layout of the same RTL, built before the trim gain and the clock
  trim stage, passed every check but the record, at 38.7 mW with hold +0.052 ns. The flow's clock
  check failed that layout with 0.735 ns of all-sink skew, where the tree's previous netlist, one
  8-flop gate fewer, had read 0.552 ns: the trim kept a move that took ``u_engine.u_result_gate``
  from 0.14 ns early to 0.14 ns late, and routing added 0.08 ns to it. The trim now keeps a move
  only where it gains 0.04 ns, and the clock trim stage corrects the leads on the extracted block.
- A trim stage that held each SRAM's pin transition to its own release 1.0 figure left the coarse
  buffer's lead at 0.281 ns after its reroute, so we kept the stage without that limit and list
  the four slower pins above.

Not checked
-----------

- The clock check at the tree stage, on estimated wires, reads 0.609 ns of all-sink skew and fails
  there. Only the routed figure is held to the limit.
- Power comes from the sign-off's zero-delay activity, so glitch power is left out (its note).
- The tree-cell target of 750 is missed, with the cause above.
