Run 4: RTL freeze
=================

The RTL is frozen at commit 6f75412, with TAPS = 6. From here on an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - TAPS
     - 6 (11 SRAM macros)
   * - Synthesized cells
     - 31,055 standard cells (4,333 flops) and 11 macros
   * - Placed cells, routed block
     - 36,410 (1,416 clock tree, 645 delay cells)
   * - Die
     - 2751.84 x 1375.92 um, 3.786 mm2, a 2:1 rectangle
   * - Core
     - 2731.68 x 1353.24 um, 3.697 mm2
   * - Utilization at the first placement
     - 52.0% planned (cells with their allowance, and macros), 51.6% measured

The die follows from the synthesized cell area plus the flow's stated allowance for cells that
placement adds, and the macros, at 52% of the core (see the floorplan notes). The core size is
now fixed in ``flow/settings.tcl`` and no longer derived.

Two flow changes came with the freeze, and the layout was rebuilt from them:

- Every scan chain ends on a flop with a reset, because the four-state check of the routed
  netlist found ``scan_out[7:2]`` unknown outside shift. It passes now, as does the scan shift
  through all eight chains of the routed netlist (seven of 599 flops on ``clk``, one of 140 on
  ``ring_clk``).
- The fixed core size gives the same floorplan as the derived one.

Flow figures of the rebuilt block: setup +0.937 ns at the slow corner, hold +0.051 ns, before
the sign-off's own extraction.

Whole sign-off
--------------

The frozen block was rebuilt with the flow of commit 95db9fc from an empty build folder
(``make gds``, about six minutes on 8 threads) and judged by one whole ``signoff run signoff/sfb.toml`` through ``make
signoff-base``, which runs the project's own checks first. The first run passed every check
but one::

   PASS  drc          3 of 3 items passed, 3015 s
   PASS  goals        2 of 2 items passed, 0 s
   FAIL  record       18 of 19 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): synth_cells
   SIGNOFF FAIL sfb (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

The sign-off command had gained a figure, ``synth_cells``, since run 3 recorded its figures.
Every other figure lay within 2% of the record. The run was repeated with ``--record``, which
writes the figures of the run into ``runs/signoff.csv``.

The second run gave the verdict on the same layout, and the project's checks before it passed
too (floorplan and scan targets on the placed and routed layouts, 179 items each, and their
failing case with all 16 faults; the clock check, 12 items, and its failing case; the scan
shift through all eight chains of the routed netlist; the four-state reset check of the RTL,
the synthesized and the routed netlist, and its failing cases)::

   PASS  slack        36 of 36 items passed, 152 s
   PASS  clocks       16 of 16 items passed, 262 s
   PASS  power        4 of 4 items passed, 535 s
   PASS  ir           2 of 2 items passed, 880 s
   PASS  lvs          11 of 11 items passed, 1148 s
   PASS  drc          3 of 3 items passed, 2866 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3 (commit 966c027)
     - Run 4
   * - setup slack, ``func``, slow (ns)
     - +0.940
     - +0.919 (``u_coarse.u_ram`` read data)
   * - hold slack, ``func``, fast (ns)
     - +0.054
     - +0.021
   * - hold slack, ``func``, slow (ns)
     -
     - +0.160
   * - shift setup, slow (ns)
     - +6.79
     - +6.77
   * - mean ``clk`` arrival at the registers, slow (ns)
     - 1.96
     - 1.96
   * - port register skew, ``clk``, slow (ns)
     -
     - 0.079
   * - standard cell area (um2)
     - 610,950
     - 606,382
   * - wire length (m)
     - 2.10
     - 2.11
   * - power, typical corner, workload (mW)
     - 64.4
     - 64.1
   * - static drop, ``VDD`` and ``VSS``
     - 0.17%
     - 0.11% (1.29 mV) and 0.08% (0.95 mV)
   * - DRC, LVS
     - clean, clean
     - clean (2,866 s), clean (1,148 s)

Hold at the fast corner is 30 ps thinner in the sign-off's extraction than in the flow's
(+0.051 ns), on the same layout. The record check compared nothing in the passing run, since
that run wrote the record. ``make signoff`` at commit 8822d65, from another empty build folder
and for both revisions, then gave the same figures and compared them::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb: 30 passed; not applicable: frozen, rebuilt, levels, faults The DRC ran without density rules, and the SRAMs are the kit's black
boxes in DRC and LVS.

.. image:: r04_routed.png
