Run 10: the ECO revision of release 1.1
=======================================

The ECO revision moves the DAC bus to the southern half of the east edge. Its plan and script are
those of run 7, applied to the routed base of release 1.1 (run 9), which the flow of commit
a6af6f5 rebuilt from the RTL with the same synthesized netlist and routed DEF, byte for byte. The base flow of release 1.1
numbers the DAC port buffers ``output4927`` to ``output4959``, so the generated frozen list names
those.

What the ECO did
----------------

::

   ECO plan: 33 pins on Metal3 from y = 82.74 to 389.76 um, 33 port buffers at x = 2739.84 um, 66 nets to route again
   ECO cells: 34,428 in the base (4,455 sequential), 34,428 in the ECO, fill aside
   ECO changes: added 0, removed 0, resized 0, moved 33, reconnected 0, 33 cells in all
   ECO sequential changes: 0

The pins and buffer places are those of release 1.0. No clock tree cell, delay cell or register
changed, so the tree, the SRAM leads and the power split are the base's.

.. list-table::
   :header-rows: 1

   * - Bus slack (ns)
     - Flow, slow
     - Flow, fast
     - Hand-off check, slow
     - Hand-off check, fast
   * - DAC bus, setup, 3.8 ns budget
     - +3.024 at best, +0.710 at worst over both edges
     - +3.747, +0.296
     - +2.941 (``out_data[3]``)
     - +3.715
   * - DAC bus, hold
     -
     -
     - +0.626
     - +0.254
   * - Modulator inputs, setup, 4.2 ns budget
     -
     -
     - +2.454 (``in_valid``)
     - +3.318
   * - Modulator inputs, hold
     -
     -
     - +0.311
     - +0.112

The flow's figures are its own bus report after the ECO's routing (the largest and smallest
slack over the bus's setup and hold ends). The hand-off check reads the ECO's own abstract and
timing models in a top of one instance, a session a corner, with the port budgets moved by the
reference arrivals that come with the views.

Checks
------

``make eco-checks`` passed on this layout: the floorplan and scan targets (179 of 179) with the
ECO pin order, the base layout refused by that pin order on all 33 bus pins, the clock check
(46 of 46 items, each SRAM's driver included), the change check and its test on a broken copy
(5 faults found), the plan's test on three bad pin orders and on a taken buffer place, the scan
shift through all eight chains and the four-state check of the netlist. ``make check-eco-handoff``
and ``make check-eco-timing-model`` passed on its views: 97 pins in the abstract and the DEF
alike, 54 supply shapes reachable from TopMetal2, and 540 model figures within 2.3 ps of the
block's.

Sign-off
--------

``make eco-signoff`` with ``--record`` and ``--only`` ran every check of ``signoff/sfb_eco.toml``
but ``ir``, ``drc`` and ``lvs``, and all 27 passed (the lines below are a selection)::

   PASS  lock         2 of 2 items passed, 1 s
   PASS  bench        16 of 16 items passed, 34 s
   PASS  coverage     3 of 3 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 128 s
   PASS  slack        36 of 36 items passed, 136 s
   PASS  gatesim      24 of 24 items passed, 182 s
   PASS  frozen       7 of 7 items passed, 200 s
           note: pins: frozen.except allows 33 changes
           note: placement: frozen.except allows 33 changes
   PASS  mutants      2 of 2 items passed, 204 s
           note: survivor 90 (control): rtl/sfb_ring.sv:381: u_ring.core_command_acknowledge_q is never reset
   PASS  power        4 of 4 items passed, 239 s
   PASS  routing      6 of 6 items passed, 348 s
   PASS  rtl          7 of 7 items passed, 411 s
   PASS  goals        5 of 5 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... wire_length_um=2.0737e+06 power_mw=38.837 period_ns=8.333 setup_slack_ns=1.0758
            hold_slack_ns=0.061728 ...
   SIGNOFF PARTIAL sfb_eco (not signed off): 27 passed; not applicable: record; not run: ir, drc, lvs, rebuilt, levels, faults

Then ``signoff run signoff/sfb_eco.toml --only ir,drc,lvs`` judged the same layout, with a GDS
written without its write time by the flow of commit c16722c::

   PASS  ir           2 of 2 items passed, 720 s
   PASS  lvs          11 of 11 items passed, 908 s
   PASS  drc          3 of 3 items passed, 2495 s
           note: density was not checked

The static drop is 0.756 mV (0.063%) on ``VDD`` and 0.856 mV (0.071%) on ``VSS``, as in the base,
and the kit's DRC deck, its extra rules included, found nothing.

The frozen check found nothing changed but the 33 pins and their buffers. The mutants check ran
the twelve runs and the ``gaps`` run of the extra bench. The two pointer-gate mutants that
survive the twelve runs (see the verification plan) were caught by ``gaps``, and one control
mutant survives, ``u_ring.core_command_acknowledge_q`` without its reset, as in release 1.0.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Base, run 9
     - ECO, run 10
     - ECO, release 1.0 (run 7)
   * - Power, typical, workload (mW)
     - 38.834
     - 38.837
     - 64.146
   * - Clock network, registers, logic, SRAMs (mW)
     - 5.65, 13.68, 7.86, 11.65
     - 5.65, 13.68, 7.86, 11.65
     - 21.95, 21.91, 8.02, 12.26
   * - Setup, slow, ``func`` (ns)
     - +1.076
     - +1.076
     - +0.919
   * - Hold, fast, ``func`` and ``shift`` (ns)
     - +0.062
     - +0.062
     - +0.063
   * - Hold, slow (ns)
     - +0.194
     - +0.194
     - +0.160
   * - Placed cells
     - 34,417
     - 34,417
     - 36,400
   * - Wire length (mm)
     - 2,072.0
     - 2,073.7
     - 2,112.5

Not checked
-----------

- The two sign-off runs together cover every check. The one verdict over all of them comes from
  the release run (run 11).
- The clock tree has 840 cells against the target of 750 in both revisions (see run 9).
