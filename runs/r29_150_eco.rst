Run 29: the 150 MHz derivative's ECO revision
=============================================

``sfb_150_eco`` is made on run 28's routed ``sfb_150`` by the ECO plan and script of the base
(``eco/plan_output_bus.py``, ``eco/apply.tcl``) and the same pin order (``make DESIGN=sfb_150
eco``). The derivative's flow numbers the DAC port buffers from ``output6247``, so the generated
frozen list names those (``signoff/sfb_150_eco.frozen.toml``, commit d48f561).

What the ECO did
----------------

::

   ECO plan: 33 pins on Metal3 from y = 87.36 to 394.80 um, 33 port buffers at x = 2905.92 um, 66 nets to route again
   ECO changes: added 0, removed 0, resized 0, moved 33, reconnected 0, 33 cells in all
   ECO sequential changes: 0
   ECO bus slack: max slow 1.010
   ECO bus slack: min fast 0.166

No spare, clock tree cell, delay cell or register changed, so the spares, the tree, the SRAM leads
and the skew are run 28's.

The first try of the ECO stopped on its limit check with ``clk_h4_5/X 8 9 -1 (VIOLATED)``: the
base then carried a diode on that H-tree net, which detailed routing had added. The base now
cures antenna violations by bridges alone (run 28), and the ECO passed on it.

``make DESIGN=sfb_150 eco-checks`` passed: the floorplan and scan targets with the ECO pin order
and the spare and channel rules (211 of 211), the base layout refused by that pin order, the clock
check (61 of 61), the change check and its test on a broken copy (5 faults found), the plan's
tests on three bad pin orders and on a taken buffer place, the scan shift through all eight
chains and the four-state check of the netlist. The hand-off and timing-model checks passed on
its views, shift models included (``make DESIGN=sfb_150 eco-handoff-checks``: ``HANDOFF PASS: 0
faults``, ``TIMING MODEL PASS: 1074 figures compared, 0 faults``). At the one-instance top the
modulator inputs keep +0.865 ns and the DAC outputs +0.956 ns at the slow corner, against the
ECO budgets of 4.2 and 3.8 ns.

Sign-off
--------

One whole sign-off run with ``--record``, the kit's extra DRC rules included (862 rules)
(``signoff run signoff/sfb_150_eco.toml --out build/signoff-sfb_150_eco --record``)::

   PASS  bench        16 of 16 items passed, 40 s
   PASS  electrical   19 of 19 items passed, 142 s
   PASS  crossings    11 of 11 items passed, 146 s
   PASS  slack        36 of 36 items passed, 147 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  frozen       7 of 7 items passed, 326 s
   PASS  power        4 of 4 items passed, 392 s
   PASS  mutants      2 of 2 items passed, 485 s
   PASS  ir           2 of 2 items passed, 700 s
   PASS  lvs          10 of 10 items passed, 1044 s
   PASS  drc          3 of 3 items passed, 2503 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sfb_150_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check found no change to the clock tree, the pins other than the DAC bus, the pin
order, the outline, the placement other than the 33 buffers, or the logic. Setup +0.414 ns and
hold +0.062 ns are the base's, power 48.4 mW, and the static drop 0.13% on VDD and 0.06% on VSS.

Not checked here
----------------

As in run 28: no density DRC, the SRAMs black boxes in DRC and LVS, and the RTL check on random
cycles for part of the compare points.
