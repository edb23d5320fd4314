Run 24: the speed grade's ECO revision
======================================

``sfb_135_eco`` is made on run 23's routed ``sfb_135`` by the ECO plan and script of the base
(``eco/plan_output_bus.py``, ``eco/apply.tcl``) and the same pin order, in the same make target as
run 23 (``make DESIGN=sfb_135 signoff-level SIGNOFF_FLAGS=--record``). The grade's flow numbers
the DAC port buffers ``output5351`` to ``output5383``, so the generated frozen list names those
(``signoff/sfb_135_eco.frozen.toml``, commit 7fde24d).

What the ECO did
----------------

::

   ECO plan: 33 pins on Metal3 from y = 82.74 to 389.76 um, 33 port buffers at x = 2739.84 um, 66 nets to route again
   ECO changes: added 0, removed 0, resized 0, moved 33, reconnected 0, 33 cells in all
   ECO sequential changes: 0
   ECO bus slack: max slow 2.209
   ECO bus slack: min fast 0.147

The pins and buffer places are those of ``sfb_eco``. No spare, clock tree cell, delay cell or
register changed, so the spares, the tree, the SRAM leads and the skew are run 23's.

``make DESIGN=sfb_135 eco-checks`` passed: the floorplan and scan targets with the ECO pin order
and the spare and channel rules (198 of 198), the base layout refused by that pin order on all 33
bus pins, the clock check (46 of 46), the change check and its test on a broken copy (5 faults
found), the plan's tests on three bad pin orders and on a taken buffer place, the scan shift
through all eight chains and the four-state check of the netlist. The hand-off and timing-model
checks passed on its views (``HANDOFF PASS: 0 faults``, ``TIMING MODEL PASS: 540 figures
compared, 0 faults``), and its abstract equals that of ``sfb_eco``::

   ABSTRACT PASS: 97 pins, outline 2751.84 x 1375.92 um, equal to build/sfb_eco/handoff/woad_sfb.lef

Sign-off
--------

One whole sign-off run with ``--record``, the kit's extra DRC rules included (862 rules)::

   PASS  equiv        6 of 6 items passed, 173 s
   PASS  slack        36 of 36 items passed, 223 s
   PASS  mutants      2 of 2 items passed, 293 s
   PASS  frozen       7 of 7 items passed, 308 s
           note: pins: frozen.except allows 33 changes
           note: placement: frozen.except allows 33 changes
   PASS  power        4 of 4 items passed, 356 s
   PASS  ir           2 of 2 items passed, 676 s
   PASS  lvs          11 of 11 items passed, 947 s
   PASS  drc          3 of 3 items passed, 2322 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=43.3 period_ns=7.407 setup_slack_ns=0.13713 hold_slack_ns=0.06959 ...
   SIGNOFF PASS sfb_135_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sfb_eco``, run 17
     - ``sfb_135_eco``, run 24
   * - Modulator inputs, against 4.2 ns (hand-off top, slow)
     - +2.398 ns
     - +1.443 ns at ``in_valid``
   * - DAC outputs, against 3.8 ns (hand-off top, slow)
     - +3.061 ns
     - +2.096 ns at ``out_data[30]``
   * - Setup, hold
     - +1.077, +0.068 ns
     - +0.137, +0.070 ns
   * - Power, static drop
     - 39.1 mW, 0.06% and 0.05%
     - 43.3 mW, 0.11% and 0.05%
   * - Cells changed
     - 33 moved
     - 33 moved

The port flops keep what the plan foresaw for the grade's ECO revision (about +1.5 and +2.1 ns,
today's slacks less 0.926 ns).

Not checked
-----------

As in run 23: density DRC, the SRAMs' insides in DRC and LVS, and part of the RTL check's compare
points (proved in full by the equivalence check) are the command's own notes.
