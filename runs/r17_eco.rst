Run 17: the ECO revision on the base with spares
================================================

``sfb_eco`` is made again on run 16's base by the ECO plan and script of release 1.1
(``eco/plan_output_bus.py``, ``eco/apply.tcl``) and the same pin order. The base flow with kept
drivers numbers the DAC port buffers ``output4618`` to ``output4650``, so the generated frozen
list names those (``signoff/sfb_eco.frozen.toml``, commit caa142c).

What the ECO did
----------------

::

   ECO plan: 33 pins on Metal3 from y = 82.74 to 389.76 um, 33 port buffers at x = 2739.84 um, 66 nets to route again
   ECO changes: added 0, removed 0, resized 0, moved 33, reconnected 0, 33 cells in all
   ECO sequential changes: 0
   ECO bus slack: max slow 3.048
   ECO bus slack: min fast 0.163

The pins and buffer places are those of release 1.1. No spare, clock tree cell, delay cell or
register changed, so the spares, the tree, the SRAM leads and the skew are run 16's.

``make eco-checks`` passed: the floorplan and scan targets with the ECO pin order and the spare
rules (197 of 197), the base layout refused by that pin order on all 33 bus pins, the clock check
(46 of 46), the change check and its test on a broken copy (5 faults found), the plan's tests on
three bad pin orders and on a taken buffer place, the scan shift through all eight chains and the
four-state check of the netlist. The hand-off and timing-model checks passed on its views
(``HANDOFF PASS: 0 faults``, ``TIMING MODEL PASS: 540 figures compared, 0 faults``).

Sign-off
--------

One sign-off run with ``--record`` ran every check of ``signoff/sfb_eco.toml`` but ``drc``, and
all 29 passed (a selection)::

   PASS  crossings    11 of 11 items passed, 132 s
   PASS  equiv        6 of 6 items passed, 167 s
   PASS  slack        36 of 36 items passed, 196 s
   PASS  mutants      2 of 2 items passed, 267 s
   PASS  frozen       7 of 7 items passed, 319 s
           note: pins: frozen.except allows 33 changes
           note: placement: frozen.except allows 33 changes
   PASS  power        4 of 4 items passed, 370 s
   PASS  ir           2 of 2 items passed, 771 s
   PASS  rtl          7 of 7 items passed, 903 s
   PASS  lvs          11 of 11 items passed, 1036 s
   figures: ... wire_length_um=2.0908e+06 power_mw=39.136 period_ns=8.333 setup_slack_ns=1.077 hold_slack_ns=0.067954 ...
   SIGNOFF PARTIAL sfb_eco (not signed off): 29 passed; not applicable: rebuilt, levels, faults, record; not run: drc

DRC was left out of this run and then run on its own, on the same layout, while the metal
revisions were judged::

   signoff run signoff/sfb_eco.toml --only drc
   PASS  drc          3 of 3 items passed, 2600 s
           note: density was not checked

The kit's deck, its extra rules included, found nothing, so every check of
``signoff/sfb_eco.toml`` has passed on this layout, in two runs.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base, run 16
     - ECO, run 17
     - ECO, run 10
   * - Power, typical, workload (mW)
     - 39.127
     - 39.136
     - 38.837
   * - Setup, slow, ``func`` (ns)
     - +1.077
     - +1.077
     - +1.076
   * - Hold, fast, ``func`` and ``shift`` (ns)
     - +0.068
     - +0.068
     - +0.062
   * - DAC bus, setup at 3.8 ns, hand-off check, slow (ns)
     -
     - +3.061 (``out_data[3]``)
     - +2.941
   * - Modulator inputs, setup at 4.2 ns, hand-off check, slow (ns)
     -
     - +2.398 (``in_valid``)
     - +2.454
   * - Static drop, ``VDD`` and ``VSS``
     - 0.06%, 0.05%
     - 0.06%, 0.05%
   * - Wire length (mm)
     - 2,086.9
     - 2,090.8
     - 2,073.7

Not checked
-----------

- One verdict over every check: the release run, which gives it, had not run on this layout when
  this record was written.
- The clock tree has 844 cells against the target of 750, as in run 16.
