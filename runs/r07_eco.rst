Run 7: ECO revision on the run 6 base, planned in Python
========================================================

Run 6 changed the base layout by one delay cell, so the ECO revision was built again on it.
The ECO is now split: ``eco/plan_output_bus.py`` reads the routed base DEF, the technology LEF,
the flow settings and ``eco/pin_order.txt`` and writes every edit as the router's commands, and
``eco/apply.tcl`` carries them out on the routed base database, routes the touched nets again,
fills and writes the views. The plan also writes the ``[frozen]`` exceptions of the ECO's
sign-off (``signoff/sfb_eco.frozen.toml``) from the buffers that it moves. The figures below
are from the flow of commit 24a4902, on the run 6 base.

What the ECO did
----------------

::

   ECO plan: 33 pins on Metal3 from y = 82.74 to 389.76 um, 33 port buffers at x = 2739.84 um, 66 nets to route again
   ECO cells: 36,411 in the base (4,350 sequential), 36,411 in the ECO, fill aside
   ECO changes: added 0, removed 0, resized 0, moved 33, reconnected 0, 33 cells in all
   ECO sequential changes: 0

The pins and buffer places are those of run 5. On the run 6 base the split ECO wrote a DEF
byte for byte equal to the one that the former Tcl script wrote, and the generated frozen list
names the same buffers (``output5318`` to ``output5350``), so the committed file did not change.

The DAC bus's 66 nets hold 23.95 mm of wire (534 to 929 um a bit), against 21.65 mm (217 to
828 um) in the base revision.

.. list-table::
   :header-rows: 1

   * - DAC bus slack (ns)
     - Flow, slow
     - Flow, fast
     - Sign-off, slow
     - Sign-off, fast
   * - setup, 3.8 ns budget
     - +2.616
     - +3.663
     - +2.782
     - +3.728
   * - hold
     - +0.593
     - +0.179
     - +0.754
     - +0.261

The modulator inputs meet their 4.2 ns budget with +2.697 ns at the slow corner
(``in_data[5]``).

Checks
------

``make eco-checks`` passed on this layout: the floorplan and scan targets (179 items) with the
ECO pin order, the base layout refused by that pin order on all 33 bus pins, the clock check
(12 items), the change check and its test on a broken copy (5 faults found), the plan's test on
three bad pin orders, the scan shift through all eight chains and the four-state check of the
netlist. ``make check-eco-handoff`` and ``make check-eco-timing-model`` passed on its views:
97 pins in the abstract and the DEF alike, 54 supply shapes reachable from TopMetal2, and 360
model figures within 3 ps of the block's.

Sign-off
--------

``signoff run signoff/sfb_eco.toml --record`` was run once, whole, on this layout::

   PASS  frozen       7 of 7 items passed, 375 s
           note: pins: frozen.except allows 33 changes
           note: pin_order: frozen.except allows 33 changes
           note: placement: frozen.except allows 33 changes
   PASS  equiv        6 of 6 items passed, 221 s
   PASS  slack        36 of 36 items passed, 199 s
   PASS  ir           2 of 2 items passed, 919 s
   PASS  drc          3 of 3 items passed, 2685 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=6.064e+05 wire_length_um=2.1125e+06 power_mw=64.146 period_ns=8.333
            setup_slack_ns=0.91918 hold_slack_ns=0.062625 ...
   SIGNOFF PASS sfb_eco: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check read the generated exception list as one table with the rest of
``[frozen]``, and found nothing but the 33 pins and their buffers changed. Setup and hold are
those of the base (+0.919 ns and +0.063 ns), and so are the drop (1.29 mV on ``VDD``, 0.95 mV on
``VSS``) and the power (64.1 mW); the moved bus adds 2.3 mm of wire.
