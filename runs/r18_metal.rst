Runs 18 to 20: the metal-only revisions
=======================================

``sfb_m1`` (run 18) and ``sfb_eco_m1`` (run 19) carry ``STATUS`` bit 9 (``disabled_drop``) and the
metal revision in bits 31:28 on the spares of run 16's ``sfb`` and run 17's ``sfb_eco``. The plan
(``eco/plan_spares.py``) and the stage (``eco/apply_spares.tcl``) of commit b4a55f1 made both, and
the patched RTL (``eco/status_drop.patch``), synthesized afresh, is the reference of both
equivalence checks.

What the change did
-------------------

::

   METAL PLAN: 15 spares (a21o 2, and2 1, buf 1, flop 3, inv 1, mux2 2, nand2 1, nor2 1, nor2b 1, or2 1, ring_flop 1), 12 taps, 1 base pins moved behind a buffer, 40 nets to route again, 0 delay cells
   METAL PLAN: worst estimated hold at the new endpoints +0.148 ns, margin 0.07 ns
   METAL PLAN: the plan equals build/sfb_m1/plan/plan.json but for port buffers
   METAL ECO: spares used {a21o 2 and2 1 buf 1 flop 3 inv 1 mux2 2 nand2 1 nor2 1 nor2b 1 or2 1 ring_flop 1}, 40 nets touched, 40 rerouted (0 outside the plan, 0 clock nets), router DRC 0, antenna nets 0, limits none, worst new-path setup +4.132 ns slow +6.625 ns fast, hold +0.652 ns slow +0.235 ns fast, resets recovery +3.208 ns removal +0.426 ns fast
   ECO changes: added 0, removed 0, resized 0, moved 0, reconnected 18, 18 cells in all

Both revisions used the same 15 spares and gave the same figures.

.. list-table::
   :header-rows: 1

   * - Spare
     - Island, place (um)
     - Plays
   * - ``spare_c2r1_flop_0``, ``spare_c2r1_nor2b_0``
     - c2r1, (844, 299)
     - ``u_input.disabled_drop`` and its gate from ``u_input.bin_enabled`` and ``port_valid_q``
   * - ``spare_c0r0_flop_1``, ``spare_c0r0_a21o_0``, ``spare_c0r0_inv_0``
     - c0r0, (161 to 197, 106 to 110)
     - ``u_scheduler.disabled_drop_q``, its set-or-hold and the inverted ``u_scheduler.clear``
   * - ``spare_c0r0_flop_0``, ``spare_c0r0_mux2_0``, ``spare_c0r0_buf_0``
     - c0r0
     - ``u_ring.status_hold_q[7]``, its load mux and a buffer for ``u_ring.status_start``, whose one
       net was at the fanout limit of eight (``u_ring._0581_/B1`` moved behind it)
   * - ``spare_c0r0_nor2_0``, ``spare_c0r0_and2_0``, ``spare_c0r0_or2_0``
     - c0r0
     - the decode of a ``STATUS`` read and bit 28 into ``u_ring.shift_q[28]``
   * - ``spare_ring_ring_flop_0``, ``spare_ring_mux2_0``, ``spare_ring_nand2_0``, ``spare_ring_a21o_0``
     - ring, (90 to 128, 117 to 125)
     - ``u_ring.status_capture_q[7]`` on ``ring_clk``, its load mux, the read gate and bit 9 into
       ``u_ring.shift_q[9]``

The two flops of the drop and the sticky bit take their resets from leaf nets of the core reset
tree with room under the fanout limit, the capture flop from the ring reset's, and the hold flop
keeps its reset tied high, as the status hold register has none. The longest new wires are the tap
of ``port_valid_q`` (781 um) and the drop flop's output to the sticky gate (874 um), both on
``clk`` with 4 ns of slack or more. No delay cell was needed.

New paths, from the stage's reports on the extracted block:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Setup, slow (ns)
     - Hold, fast (ns)
   * - drop flop (``u_input.disabled_drop``)
     - +4.132
     - +0.353
   * - sticky flop (``u_scheduler.disabled_drop_q``)
     - +5.297
     - +0.254
   * - hold flop (``u_ring.status_hold_q[7]``)
     - +5.853
     - +0.261
   * - capture flop (``u_ring.status_capture_q[7]``, ``ring_clk``)
     - +6.965
     - +0.253
   * - ``u_ring.shift_q[9]``
     - +20.050
     - +0.235

Wire by layer, run 16 against run 18 (sign-off): Metal2 +120 um, Metal3 +406 um, Metal4 +625 um,
Metal5 +1,386 um, and 68 more vias, 2,537 um in all. The mask list (``make m1-masks``) is:

::

   Metal2       10/0     shapes         63.021025 um2       118 polygons
   Via1         19/0     shapes          1.022200 um2        39 polygons
   Via2         29/0     shapes          5.209800 um2       145 polygons
   Metal3       30/0     shapes        234.882050 um2        79 polygons
   Via3         49/0     shapes          0.866400 um2        24 polygons
   Metal4       50/0     shapes        134.218400 um2        20 polygons
   Via4         66/0     shapes          0.577600 um2        16 polygons
   Metal5       67/0     shapes        277.676000 um2         8 polygons
   MASK LIST PASS: 8 layers differ: Metal2, Metal3, Metal4, Metal5, Via1, Via2, Via3, Via4

``sfb_eco_m1`` against ``sfb_eco`` gives the same eight layers and the same areas. Metal1, the
TopMetal layers and every front-end layer are unchanged, and the test of the mask list refused
``sfb_eco`` against ``sfb`` on Activ, Cont and GatPoly.

Project checks
--------------

On both revisions: the floorplan and scan targets with the 15 wired spares left out of the spare
rules (198 of 198), the clock check (46 of 46), the change check and its failing case (4 faults),
the plan's failing cases (a base without spare muxes, a renamed kept net, a taken spare), the scan
shift through all eight chains (the new flops in chains 0 and 7), the four-state check of the
netlist, whose ring frames read ``STATUS`` with bits 31:28 at 1, and the hand-off and
timing-model checks (``HANDOFF PASS: 0 faults``, 540 model figures).

Sign-off
--------

Run 18, one whole run with ``--record``, the kit's extra DRC rules included::

   PASS  crossings    12 of 12 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 222 s
   PASS  mutants      2 of 2 items passed, 290 s
   PASS  frozen       5 of 5 items passed, 333 s
   PASS  power        4 of 4 items passed, 391 s
   PASS  rtl          7 of 7 items passed, 938 s
   PASS  lvs          11 of 11 items passed, 1151 s
   PASS  drc          3 of 3 items passed, 2917 s
   figures: ... power_mw=39.128 period_ns=8.333 setup_slack_ns=1.077 hold_slack_ns=0.067954 timed_endpoints=20400 ...
   SIGNOFF PASS sfb_m1: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found no change to the base's cells, fill, clock tree, pins, pin order or
outline, with 40 nets routed again. The equivalence check proved the layout against the patched
RTL's netlist, 4,252 registers with the four spare flops matched to the new registers. The
crossings check found the new capture flop behind the generated ``[[crossing]]`` entry
(``signoff/sfb_m1.spares.toml``). Mutants: 29 of 30 and 18 of 20 by the twelve runs, none of them
in the new logic.

Run 19, one run with ``--record`` of every check of ``signoff/sfb_eco_m1.toml`` but ``drc``, all
29 passed (a selection)::

   PASS  crossings    12 of 12 items passed, 129 s
   PASS  equiv        6 of 6 items passed, 192 s
   PASS  mutants      2 of 2 items passed, 262 s
   PASS  frozen       5 of 5 items passed, 312 s
   PASS  power        4 of 4 items passed, 378 s
   PASS  ir           2 of 2 items passed, 737 s
   PASS  rtl          7 of 7 items passed, 751 s
   PASS  lvs          11 of 11 items passed, 1024 s
   figures: ... power_mw=39.137 period_ns=8.333 setup_slack_ns=1.077 hold_slack_ns=0.067954 timed_endpoints=20400 ...
   SIGNOFF PARTIAL sfb_eco_m1 (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc

Its frozen check found no change against ``sfb_eco`` but the 40 nets routed again.

Then ``signoff run signoff/sfb_eco_m1.toml --only drc`` judged the same layout::

   PASS  drc          3 of 3 items passed, 2595 s
           note: density was not checked

The kit's DRC deck, its extra rules included (862 rules), found nothing. Run 20 then judged the
same layout in one whole run without ``--record``, which compared its figures with those that run
19 recorded::

   PASS  drc          3 of 3 items passed, 2519 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb_eco_m1: 31 passed; not applicable: rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``sfb``, run 16
     - ``sfb_m1``, run 18
     - ``sfb_eco_m1``, run 19
   * - Power, typical, workload (mW)
     - 39.127
     - 39.128
     - 39.137
   * - Setup, slow, ``func`` (ns)
     - +1.077
     - +1.077
     - +1.077
   * - Hold, fast, ``func`` and ``shift`` (ns)
     - +0.068
     - +0.068
     - +0.068
   * - Modulator and DAC bus, setup, hand-off check, slow (ns)
     - +3.298, +3.948
     - +3.297, +3.948
     - +2.397, +3.061 (4.2 and 3.8 ns budgets)
   * - Timed endpoints, crossings
     - 20,389, 89
     - 20,400, 90
     - 20,400, 90
   * - Static drop, ``VDD`` and ``VSS``
     - 0.06%, 0.05%
     - 0.06%, 0.05%
     - 0.06%, 0.05%

Not checked
-----------

- A release run over all six revisions, which has not yet run on these layouts.
- The density rules of DRC, which the sign-off command leaves out, and the inside of the SRAMs.
- Whether the change's function matches the specification rests on the status bench (run on
  the RTL) and on the equivalence of the layouts with the patched RTL. The gate-level simulation
  of the sign-off runs the locked bench, which does not read bit 9.
