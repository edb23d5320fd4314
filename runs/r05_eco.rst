Run 5: ECO revision, DAC bus on the east edge
=============================================

The ECO revision moves the DAC bus (``out_valid`` and ``out_data[31:0]``) from the east end of
the south edge to the southern half of the east edge, and meets the ECO bus budgets of 4.2 ns
at the modulator inputs and 3.8 ns at the DAC outputs. ``make eco`` runs
``eco/move_output_bus.tcl`` on the routed base database of run 4 (36,410 cells) and writes the
ECO's database, DEF, netlist, SPEF and GDS into ``build/sfb_eco/final``. The script takes about
10 s on 8 threads, routing included. The figures below are from the flow of commit ace3d46.

What moved
----------

The 33 pins keep the order of the base pin-order file and run from the south upwards, as the
ECO revision's own pin-order file (``eco/pin_order.txt``) gives them, so that the
bits still rise along the die's outline. They are on Metal3, whose horizontal tracks reach them
from the east.

.. list-table::
   :header-rows: 1

   * - Port
     - Base revision
     - ECO revision
   * - ``out_valid``
     - south edge, Metal2, x = 2366.40 um
     - east edge, Metal3, y = 82.74 um
   * - ``out_data[0]`` to ``out_data[31]``
     - south edge, Metal2, x = 2376.00 to 2673.60 um
     - east edge, Metal3, y = 91.98 to 389.76 um
   * - port buffers ``output5318`` to ``output5350`` (``sg13g2_buf_1``)
     - beside the south pins, y = 11.34 um
     - x = 2739.84 um, in the row of their pin

The pins start at 0.060 of the edge's height and follow at 9.6 um, each on the nearest
0.42 um track, so the steps are 9.24 or 9.66 um. All of them lie below the halo of the lowest
east tap bank (416.7 um), where the rows still reach the core's east edge, so each port buffer
sits at the core's edge in its pin's row. Every other cell was locked while the buffers were
legalized, and none of them moved.

The 66 nets of the moved buffers (33 from the output registers to the buffers, 33 from the
buffers to the pins) lost their wires and were routed again incrementally. The router left no
violation. Global routing cured one antenna violation with a jumper, and ``check_antennas``
found none after detailed routing. These nets grew from 21.65 mm to 23.94 mm of wire, and the
longest is now 914 um (it was 813 um).

Cells changed
-------------

.. list-table::
   :header-rows: 1

   * - Change
     - Cells
   * - added
     - 0
   * - removed
     - 0
   * - resized
     - 0
   * - moved
     - 33 (the port buffers)

That is 33 of the 1,500 that an ECO may change, with no sequential change. The fill was taken
out and put back, and its cells outside the moved buffers came back with the same names and
places. The long nets from the registers need no repeaters: the bus keeps 2.7 ns of setup slack
at the slow corner and breaks no slew or load limit, so the script only checks that and stops
if it no longer holds.

Timing
------

Flow figures, on the flow's own extraction, both columns with the ECO revision's constraints
(``constraints/eco/func.sdc``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Base layout, south pins
     - ECO layout, east pins
   * - DAC bus setup, slow (ns)
     - +2.840 (``out_data[29]``)
     - +2.691 (``out_data[29]``)
   * - DAC bus hold, fast (ns)
     - +0.153 (``out_valid``)
     - +0.188 (``out_data[18]``)
   * - modulator inputs at 4.2 ns, setup, slow (ns)
     - +2.700 (``in_data[5]``)
     - +2.700
   * - whole block, setup (ns)
     - +0.937
     - +0.937
   * - whole block, hold (ns)
     - +0.051
     - +0.051

Sign-off
--------

A first pass judged the ECO group by group (``frozen``, ``slack``, ``electrical``,
``routing``, ``equiv``, ``sdc``, ``constrained``, ``exceptions`` and ``clocks``), on the same
ECO built from an earlier base. All passed but ``frozen``, which named the moved port buffers::

   fail placement: 33 changes: output5318 (was 2375.04 11.34 R0, is 2739.84 90.72 MX), ...

The first configuration excepted only the pins. The 33 port buffers are now listed by name
under ``[frozen]`` as well, and the base flow numbers them the same way on every rebuild.

``make eco-signoff`` then ran the ECO's own checks and one whole ``signoff run
signoff/sfb_eco.toml``, with ``--record`` since the ECO had no figures in the record yet.
The project's checks passed first: the floorplan and scan check on the ECO layout with the ECO
pin order (179 items), its failing case (the base layout against the ECO pin order, a fault on
each of the 33 pins), the clock check (12 items), the scan shift through all eight chains and
the four-state reset check of the ECO netlist::

   PASS  equiv        6 of 6 items passed, 217 s
   PASS  slack        36 of 36 items passed, 192 s
   PASS  frozen       7 of 7 items passed, 408 s
   PASS  ir           2 of 2 items passed, 997 s
   PASS  lvs          11 of 11 items passed, 1347 s
   PASS  drc          3 of 3 items passed, 3156 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS sfb_eco: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - Figures
   * - frozen
     - no change to the clock tree, the other pins, the pin order, the outline, the placement
       or the logic beyond the 33 pins and buffers, and no exception that matches nothing
   * - equiv
     - 4,333 registers, 39 outputs and 3,408 macro inputs proved equal to the synthesized
       netlist of the unchanged RTL
   * - slack
     - setup +0.919 ns (``func``, slow), hold +0.021 ns (``func``, fast), as on the base; the
       worst output at the slow corner is ``scan_out[5]`` at +2.730 ns, so the DAC bus has more;
       ``out_data[29]`` has +3.394 ns at typical and +3.728 ns at fast
   * - electrical, routing
     - no slew, load or fanout over its limit, every port buffered; no open, short or rule
       violation, nothing above Metal5
   * - power, ir
     - 64.14 mW on the workload at the typical corner; drop 0.107% (1.28 mV) on ``VDD`` and
       0.079% (0.95 mV) on ``VSS``
   * - drc, lvs
     - clean; 157,729 instances, 37,153 nets and 97 ports compared

The record check compared nothing in this run, since the run wrote the ECO's figures. The
ECO half of ``make signoff`` at commit 8822d65, which rebuilt the base and the ECO from an
empty build folder, gave the same figures and compared them::

   PASS  frozen       7 of 7 items passed, 349 s
   PASS  drc          3 of 3 items passed, 2756 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb_eco: 31 passed; not applicable: rebuilt, levels, faults

.. image:: r05_eco_corner.png

Not done
--------

- The ``[frozen]`` exception names the port buffers as the base flow numbers them. A change to
  the base flow that numbers them otherwise needs the list renewed.
- The ECO's timing models carry the same simplification as the base's (see the integration
  notes).
