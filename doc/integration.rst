Integration
===========

Woad-SFB is one flat hard block, ``woad_sfb``, on a die of 2751.84 x 1375.92 um at ``TAPS = 6``.
It has one supply domain, two clocks and no pads. These notes give what the top level needs to
place, feed, clock and time it. The block's own layout is described in the floorplan notes, and
its pin order in the pin order notes.

Views
-----

``make handoff`` builds the block from the RTL to its stream and writes the hand-off views into
``build/sfb/handoff``. ``make eco-handoff`` does the same for the ECO revision, in
``build/sfb_eco/handoff``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - Layout
     - ``woad_sfb.gds``, merged from the routed DEF with the cells' and SRAMs' own layouts
   * - Abstract
     - ``woad_sfb.lef``, with every layer that the block uses blocked over its whole area
   * - Timing models
     - ``woad_sfb_slow.lib``, ``woad_sfb_typ.lib`` and ``woad_sfb_fast.lib``, one for each corner
   * - Netlist
     - ``woad_sfb.v``, without fill cells
   * - Parasitics
     - ``woad_sfb.spef``, extracted with the platform's rules
   * - Constraints
     - ``woad_sfb_func.sdc`` and ``woad_sfb_shift.sdc``, flat, with propagated clocks

Each timing model is written in a session that loads its own corner alone, and from constraints
without the input driving cells, which the model would otherwise count into every arc from a
port. The models leave out the crossings' maximum delays and the resets' exceptions, so they
are tighter than the block at those ports. The routed database and DEF stay in
``build/sfb/final``.

Supply pins
-----------

The block's supply pins are its upright TopMetal1 straps, 6 um wide, running the full core
height from y = 11.12 um to 1364.80 um. ``VDD`` and ``VSS`` alternate every 50 um, so each net
has a strap every 100 um. The easternmost strap is a ``VDD`` strap at x = 2696.84 um and the
westernmost a ``VSS`` strap at x = 46.84 um, 27 straps for each net. The pattern is laid from
the west line of the ECO window, so its place moves with the die, and the final DEF gives it
exactly. Nothing of the block is drawn on TopMetal2.

The top level joins the block from its own horizontal TopMetal2 straps through TopVia2 where
they cross the block's straps of the same net. We assume a top grid with a TopMetal2 strap of
each net every 200 um, ``VDD`` at y = 100 + 200k um and ``VSS`` 100 um above each, in the
block's coordinates. That gives 189 feed points on ``VDD`` and 162 on ``VSS``. Sign-off feeds
the grid at exactly these points, which ``make feeds`` writes into the sign-off configuration
from the final DEF (``FEED_PITCH`` and ``FEED_OFFSET`` set another top grid).

With these feeds and the workload's activity the block draws 64.4 mW at the typical corner,
and sign-off finds a static drop of 2.1 mV (0.17% of the supply) on the worse rail. The
specification's 3% per rail is shared between the block and the top level, so the top grid may
drop up to about 2.8% down to the crossings.

Pins
----

Every signal pin lies on the south or west edge, in the order of ``flow/pin_order.txt``, which
the floorplan script reads and the pin order notes explain. South-edge pins are on Metal2 and
west-edge pins on Metal3, all on the 0.48 um and 0.42 um routing tracks. The north and east
edges have no signal pin.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period
     - Tree
   * - ``clk``
     - south edge, x = 1376.16 um, the middle of the edge
     - 8.333 ns (120 MHz)
     - trunk to the core's centre, H-tree on Metal4 and Metal5, 16 leaf regions
   * - ``ring_clk``
     - west edge, y = 27.72 um
     - 40 ns (25 MHz), asynchronous to ``clk``
     - small tree in the south-west corner

Both trees are built inside the block, and the top level drives each clock pin straight from
its own tree. The insertion delay and skew of each tree at both corners are in the run record.
Every SRAM is clocked about 0.3 ns ahead of the registers at its pins, on purpose, and this
offset is part of the block's skew.

Port timing
-----------

Port budgets count from the mean clock arrival at the block's registers, not from the clock
pin. The constraints take that arrival from the built tree (``at_mean_arrival`` in the
constraint files), so the top level sees each port's delay relative to the block's mean
latency of ``clk`` or ``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Input delay (ns)
     - Output delay (ns)
   * - ``in_valid``, ``in_data``, ``in_bin``, ``in_superframe``
     - ``clk``
     - 3.3 (4.2 in the ECO revision)
     -
   * - ``in_credit``
     - ``clk``
     -
     - 3.3
   * - ``out_valid``, ``out_data``
     - ``clk``
     -
     - 3.0 (3.8 in the ECO revision)
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 16.0
     - 16.0
   * - ``rst_n``, ``ring_rst_n``
     - asynchronous
     - at most 8.0 to their synchronizers
     -

All port registers stand at their pins. ``scan_*`` ports serve only the scan test, with
10 ns of budget at the 50 ns shift period.

ECO window
----------

The ECO revision moves ``out_valid`` and ``out_data`` to the southern half of the east edge,
on Metal3 from y = 82.74 um to 389.76 um, in the order of the pin-order notes. In that revision
the modulator's inputs (``in_valid``, ``in_superframe``, ``in_bin`` and ``in_data``) have a
budget of 4.2 ns and the DAC outputs one of 3.8 ns. ``in_credit`` keeps 3.3 ns, and every other
pin, the clock tree, the macros and the grid stay as in the base revision.
The strip within 50 um of the die's east edge, south of the die's middle (x > 2701.84 um,
y < 687.96 um), holds no pin, supply strap, blockage or macro halo. The rows between the east
tap column and the core's east edge are removed from the column's lowest bank upwards, because
only straps inside the window could feed them. Below the column the rows run to the core's
edge and carry the output stage.

ECO flow
--------

``make eco`` builds the ECO revision on the routed base database in two steps.

- ``eco/plan_output_bus.py`` reads the routed base DEF, the technology LEF, the flow settings
  and ``eco/pin_order.txt``. It decides every edit: the layer, shape and track of each pin, the
  place, row and orientation of each port buffer at the core's east edge, and the nets that
  lose their wires. These are written as the router's commands into ``build/sfb_eco/plan``.
- ``eco/apply.tcl`` times the DAC bus at its south pins, carries out the commands, checks the
  placement, routes the touched nets again incrementally, fills, and writes the views and
  timing reports. It stops when the bus misses its budget at either corner or when a slew,
  load or fanout limit is broken, because the moved nets carry no repeater.

The plan refuses a pin order that does not give exactly the 33 DAC ports on the east edge, a
pin outside the ECO window, a pin whose row does not reach the core's east edge, and a port
buffer place that overlaps another cell. ``make test-eco-plan`` shows the first three on bad
pin orders in ``tests/cases/eco``.

The plan also writes the ``[frozen]`` exceptions of the ECO's sign-off into
``signoff/sfb_eco.frozen.toml``, which ``signoff/sfb_eco.toml`` includes. They are the moved
ports and their port buffers, by the names that the base flow gave the buffers. When a change
to the base flow names them otherwise, ``make eco`` rewrites the file and prints what it gained
and lost. The file must then be committed with that change, since the ECO's sign-off reads it
as it stands.

``make check-eco-changes`` compares the base and ECO DEFs and netlists, fill aside. A cell is
changed when it is added, removed, resized (another master), moved (another place or
orientation) or reconnected. The check fails above 1,500 changed cells, on any change to a flop,
latch or clock gate (``sg13g2_*df*``, ``sg13g2_dlh*``, ``sg13g2_dll*`` and ``*lgcp*``, but not the
delay cells), and when a revision's DEF and netlist hold different cells. On the current ECO it
prints::

   ECO cells: 36,410 in the base (4,350 sequential), 36,410 in the ECO, fill aside
   ECO changes: added 0, removed 0, resized 0, moved 33, reconnected 0, 33 cells in all
   ECO sequential changes: 0

``make test-check-eco-changes`` breaks a copy of the ECO layout with ``tests/cases/eco/break_eco.py``
(a flop resized, another reconnected, a clock gate swapped for a latch and 1,500 more cells moved)
and expects a fault for each. ``make eco-checks``, and so ``make signoff``, runs both tests and
the check.
