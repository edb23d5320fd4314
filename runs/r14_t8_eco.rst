Run 14: the ECO revision of the derivative
==========================================

``sfb_t8_eco`` is the ECO of ``sfb_eco``, applied by the same plan and script
(``eco/plan_output_bus.py``, ``eco/apply.tcl``) and the same pin order to the routed
``sfb_t8`` of commit c3495df, which differs from run 13's block by the fill alone. The
derivative's base flow numbers the DAC port buffers ``output4857`` to ``output4889``, and the
plan generated the frozen list with those names (``signoff/sfb_t8_eco.frozen.toml``).

What the ECO did
----------------

::

   ECO plan: 33 pins on Metal3 from y = 87.36 to 394.80 um, 33 port buffers at x = 2905.92 um, 66 nets to route again
   ECO cells: 38,643 in the base (4,723 sequential), 38,643 in the ECO, fill aside
   ECO changes: added 0, removed 0, resized 0, moved 33, reconnected 0, 33 cells in all
   ECO sequential changes: 0

The pins stand at the same shares of the east edge as in ``sfb_eco``, and on this die the last
one lies below the east tap column's lowest halo (499.86 um), so every pin's row reaches the
core's east edge. No clock tree cell, delay cell or register changed, so the tree, the SRAM
leads (0.254 to 0.345 ns) and the skew (0.582 ns) are the base's.

.. list-table::
   :header-rows: 1

   * - Bus slack (ns)
     - Flow, slow
     - Flow, fast
     - Hand-off check, slow
     - Hand-off check, fast
   * - DAC bus, setup, 3.8 ns budget
     - +2.918
     - +3.823
     - +2.842 (``out_data[26]``)
     - +3.745
   * - DAC bus, hold
     - +0.600
     - +0.136
     - +0.531
     - +0.153
   * - Modulator inputs, setup, 4.2 ns budget
     -
     -
     - +2.467 (``in_valid``)
     - +3.351
   * - Modulator inputs, hold
     -
     -
     - +0.210
     - +0.061

.. image:: r14_eco_corner.png

The picture is the south-east corner of the ECO layout, with T7 at the top and the moved DAC
pins and port buffers on the east edge.

Checks
------

``make DESIGN=sfb_t8 eco-checks eco-handoff-checks`` passed on this layout: the floorplan and scan
targets with the ECO pin order and the macro columns at eight taps (191 of 191), the base layout
refused by that pin order on all 33 DAC pins, the clock check (52 of 52), the change check and its
failing case (5 of 5 reasons), the plan's failing cases at this die's pin places, the scan shift
through all eight chains, the four-state check of the netlist, the hand-off views at a
one-instance top (``HANDOFF PASS: 0 faults``) and the timing models against the block (``TIMING
MODEL PASS: 540 figures compared, 0 faults``).

Sign-off
--------

One run with ``--record`` judged every check but ``drc``::

   signoff run signoff/sfb_t8_eco.toml --out build/signoff-sfb_t8_eco --record --only (all but drc)
   PASS  bench        16 of 16 items passed, 38 s
   PASS  slack        36 of 36 items passed, 244 s
   PASS  coverage     6 of 6 items passed, 257 s
   PASS  equiv        6 of 6 items passed, 266 s
   PASS  mutants      2 of 2 items passed, 323 s
   PASS  clocks       16 of 16 items passed, 344 s
   PASS  frozen       7 of 7 items passed, 453 s
           note: pins: frozen.except allows 33 changes
   PASS  power        4 of 4 items passed, 471 s
   PASS  ir           2 of 2 items passed, 1001 s
   PASS  lvs          11 of 11 items passed, 1315 s
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... power_mw=45.145 setup_slack_ns=1.1001 hold_slack_ns=0.068845 ...
   SIGNOFF PARTIAL sfb_t8_eco (not signed off): 29 passed; not run: drc

Setup is +1.100 ns and hold +0.069 ns, as in the base, the power 45.145 mW (the ECO's longer
DAC wires add 0.002 mW to the base's 45.143 mW), and the static drop 0.081% on ``VDD`` and 0.078%
on ``VSS``. The mutants passed with the eight-tap ``gaps`` run beside the twelve.

What was not checked
--------------------

- This run left out ``drc``, whose extra rules take about 50 minutes at this size. The layout's
  DRC was judged by the release run (run 15) with the kit's main rules, as a release of this size
  runs them. The extra rules ran on the base layout of the same commit and not on the ECO's, which
  moves 33 buffers and routes 66 nets again.
- The ECO was not judged against a top level's DAC block. The budgets are the specification's.
