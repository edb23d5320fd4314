Integration
===========

Woad-SFB is one flat hard block, ``woad_sfb``, on a die of 2751.84 x 1375.92 um at ``TAPS = 6``.
Its eight-tap derivative and the 150 MHz derivative have larger dies and are covered in sections of
their own near the end. The block has one supply domain, two clocks and no pads. These notes give
what the top level needs to place, feed, clock and time it. The block's own layout is described in
the floorplan notes, and its pin order in the pin order notes.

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
     - ``woad_sfb.slow.spef``, ``woad_sfb.typ.spef`` and ``woad_sfb.fast.spef``, one extraction
       with the kit's rules, its capacitance scaled by 1.12, 1.0 and 0.88 as sign-off scales it
       for its corners
   * - Constraints
     - ``woad_sfb_func.sdc`` and ``woad_sfb_shift.sdc``, flat, with propagated clocks, each port
       budget counted from the clock pin of a register near the mean clock arrival at the slow
       corner (``-reference_pin``)
   * - Reference arrivals
     - ``woad_sfb_slow_arrivals.txt`` and the same for ``typ`` and ``fast``, the early and late
       clock arrival (ns) of the register that the port budgets count from, for each clock

Each timing model is written in a session that loads its own corner alone, and from constraints
without the input driving cells, which the model would otherwise count into every arc from a
port. The models leave out the resets' bounds and the crossings' maximum delays, which the
top level must write itself (see the last section). The routed database and DEF stay in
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

With these feeds and the workload's activity the block draws 38.8 mW at the typical corner
(run 9, release 1.1; release 1.0 drew 64.1 mW), and sign-off finds a static drop of 0.76 mV
(0.06% of the supply) on ``VDD`` and 0.86 mV (0.07%) on ``VSS``. The 3% per rail is shared between
the block and the top level, because their drops add. The top grid may drop up to about 2.8% down
to the crossings, which leaves the block 0.2% per rail (2.4 mV at 1.2 V), its share of the 3%.

The coarsest top grid that we checked has a TopMetal2 strap of each net every 600 um, ``VDD``
at y = 100 + 600k um and ``VSS`` 300 um above each. Its 81 feed points on ``VDD`` and 54 on
``VSS`` (``scripts/feed_points.py --pitch 600 --offset 100``, which ``make feeds FEED_PITCH=600``
runs) gave 1.54 mV (0.13%) on ``VDD`` and 1.44 mV (0.12%) on ``VSS`` in the sign-off's ``ir``
check on the release 1.0 layout of run 6, run on its own with that configuration. We did not
repeat it on release 1.1, which draws less.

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

The modulator bus and the ring ports have their registers at their pins. The DAC bus does
not: its 33 output registers stand with the output stage in the south-east corner, and each
output is driven through a port buffer at its pin. In the base revision each bit's wire from
register to pin is 217 to 828 um long (21.7 mm for the bus, release 1.0), and the bus has
+3.73 ns of setup slack at the slow corner and +0.23 ns of hold slack at the fast corner (the
hand-off check's top-level timing of the run 9 layout). In the ECO revision the wires run to the east edge (534 to 929 um a bit and 24.0 mm
for the bus in release 1.0), and the bus has +2.94 ns of setup slack against its 3.8 ns budget
at the slow corner and +0.25 ns of hold slack at the fast corner (the hand-off check's top-level
timing of the run 10 layout).

``scan_*`` ports serve only the scan test, with 10 ns of budget at the 50 ns shift period.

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

Checking the views
------------------

``make check-handoff`` and ``make check-eco-handoff`` read the views as a top level does. For
each corner a router session reads the technology LEF, the abstract and that corner's model,
links a top with one instance of ``woad_sfb`` (written from the abstract's pins at run time) and
reads the project's functional constraints at that top. The top has no registers, so the budgets
name the clock alone, and the session moves every port delay by the reference arrival that comes
with the views (late for a maximum input delay, early for a minimum one, and the other way round
at outputs). The clock ports get no input driver there, because the arrivals count from the
block's clock pins. The check then fails on any warning or error while the views load, on a pin
of the abstract that the final DEF lacks or has on another layer, on a model pin that is not a
signal pin of the abstract, on a supply shape that is not on TopMetal1, is narrower than a
TopVia2 landing (1.9 um) or lies under an obstruction on TopVia2 or TopMetal2, and on negative
slack at any port. Both revisions passed at the slow, typical and fast corners (runs 6 and 7).
The least slack at the top was a hold slack of 0.060 ns at ``in_data[21]`` at the fast corner in
both revisions.
The models were timed with propagated clocks, which is how the top level should time them.

``make check-timing-model`` and ``make check-eco-timing-model`` compare the models with the
block. At the slow, typical and fast corners, the routed database with its SPEF and the top
with the model are timed in sessions of their own, under the copy of the constraints that the
model was written from. Each session writes the worst paths from and to every port, and a script turns
them into the figures that the model's arcs stand for: setup and hold at inputs (relative to the
clock pin, library margin included) and the late and early clock to output at outputs. A
difference above 20 ps, or above 3% of the block's figure where that is larger, fails, as does
a check that one side has and the other lacks. ``make test-check-timing-model`` moves the setup
arc of ``in_valid`` in a copy of the fast model by 0.1 ns and sees the check fail on that port
alone (+100.3 ps against a limit of 20 ps).

The largest difference (model less block) in each port group, over all four figures, on the
routed base layout of run 9 and on the ECO layout of run 10:

.. list-table::
   :header-rows: 1

   * - Port group
     - Base, slow (ps)
     - Base, fast (ps)
     - ECO, slow (ps)
     - ECO, fast (ps)
   * - Modulator bus inputs
     - +0.8
     - +0.5
     - +0.8
     - +0.5
   * - Credit outputs
     - +0.0
     - +1.0
     - +0.0
     - +1.0
   * - DAC bus outputs
     - +1.0
     - +1.0
     - +1.0
     - +1.0
   * - Ring ports
     - +2.3
     - +2.1
     - +2.3
     - +2.1
   * - Scan ports
     - +1.0
     - +1.0
     - +1.0
     - +1.0
   * - Resets
     - +0.4
     - -0.5
     - +0.4
     - -0.5

Every port falls in one of these groups, and ``scan_en`` and ``scan_mode`` have no path in the
functional mode. The reset figures compare the clocked recovery arcs of the models with the
block's recovery checks without the resets' bounds (see below). The typical models differ by at
most +0.5 ps (modulator bus inputs), +1.0 ps (credit, DAC and scan ports), +2.1 ps (ring ports)
and -0.4 ps (resets), in both revisions.

Two things were seen while building these checks. The models' delay arcs (clock to output)
leave out the 5% derates, while their setup and hold arcs include them, so the top level must
apply the same derates to the block's instance, as the project's constraints do. And with ideal
clocks the router puts the models' clock tree delays in as a negative latency at the block's
clock pin, so only propagated clocks give the block's own figures.

Exceptions the models leave out
-------------------------------

The models carry clocked arcs only. These ports have exceptions in ``constraints/*.sdc`` that a
model cannot hold, and the top level must write them itself. The block's own part of the reset
paths (the figure in the NOTE lines of ``make check-timing-model``) is 0.82 ns for ``rst_n``
and 0.37 ns for ``ring_rst_n`` at the slow corner, and 0.33 ns and 0.15 ns at the fast corner,
in both revisions of release 1.1 (0.49, 0.36, 0.20 and 0.15 ns in release 1.0).

.. list-table::
   :header-rows: 1

   * - Ports
     - In the block
     - In the model
     - The top level writes
   * - ``rst_n``, ``ring_rst_n``
     - ``set_max_delay 8.0 -ignore_clock_latency`` from the port, and no hold check
     - a recovery arc against ``clk`` or ``ring_clk``, counted from the clock pin, about 1.9 ns
       (slow) looser than the bound, and no hold arc
     - ``set_disable_timing`` on that arc of the instance, ``set_max_delay`` of 8.0 ns less the
       block's part with ``-ignore_clock_latency`` to the block's pin, and
       ``set_false_path -hold`` to it
   * - ``scan_en``, ``scan_mode``
     - held at 0 by case analysis in the functional mode
     - no arcs
     - ``set_case_analysis 0`` on both pins in its functional mode, and the flat shift
       constraints for the scan mode, which has no model
   * - Ports of both clocks (``ring_*`` and ``scan_in[7]``, ``scan_out[7]`` on ``ring_clk``, the
       rest on ``clk``)
     - the crossings' ``set_max_delay 8.0 -ignore_clock_latency`` and ``set_false_path -hold``
       between ``clk`` and ``ring_clk``, which lie between registers inside the block
     - nothing, and no port path falls under them (every port path in the reports starts and
       ends on one clock)
     - the same pair of exceptions for any of its own paths that cross between the two clocks
       on their way to or from these ports

The reset constraints at the top level were written from the reports and were not run.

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
pin orders in ``tests/cases/eco``, and the fourth on a copy of the base DEF with a cell where the
first port buffer is to go (``tests/cases/eco/block_buffer_place.py``).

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
delay cells), and when a revision's DEF and netlist hold different cells. On the run 10 ECO it
prints::

   ECO cells: 34,428 in the base (4,455 sequential), 34,428 in the ECO, fill aside
   ECO changes: added 0, removed 0, resized 0, moved 33, reconnected 0, 33 cells in all
   ECO sequential changes: 0

``make test-check-eco-changes`` breaks a copy of the ECO layout with ``tests/cases/eco/break_eco.py``
(a flop resized, another reconnected, a clock gate swapped for a latch and 1,500 more cells moved)
and expects a fault for each. ``make eco-checks``, and so ``make signoff``, runs both tests and
the check.

Metal-only revisions
--------------------

Release 1.3 adds ``sfb_m1`` and ``sfb_eco_m1``. Each is its base (``sfb`` or ``sfb_eco``) with
``STATUS`` bit 9 (``disabled_drop``) and the metal revision in bits 31:28 (see the interface
notes), wired from the base's spare cells. Every cell of the base stands where it stood, with its
master, and only metal and via masks change, so a top level that has placed either base keeps
its placement, its power grid and its clock plan. Both metal revisions are delivered, as both
bases are, because the DAC block's move is still open.

.. list-table::
   :header-rows: 1

   * - Revision
     - Base
     - Build folder
     - Port budgets
   * - ``sfb_m1``
     - ``sfb``
     - ``build/sfb_m1``
     - the base's, 3.3 and 3.0 ns
   * - ``sfb_eco_m1``
     - ``sfb_eco``
     - ``build/sfb_eco_m1``
     - the ECO's, 4.2 and 3.8 ns

The views are those of the base, written afresh from the metal revision's own layout by ``make
m1-handoff`` and ``make eco-m1-handoff`` into each build folder's ``handoff``. The abstract, the
pins, the supply pins and the outline are the base's. The timing models are written from the
metal revision's own extracted layout, and the hand-off checks of run 18 read the bus slacks of
the base within 1 ps (modulator inputs +3.297 ns, DAC bus +3.948 ns at the slow corner).

Change and masks
~~~~~~~~~~~~~~~~

``sfb`` was synthesized and placed for this change. Five of its nets keep their names and
drivers through synthesis and layout (``KEEP_NETS_sfb`` in the Makefile: ``u_input/bin_enabled``,
``u_scheduler/clear``, ``u_ring/read_load``, ``u_ring/status_start`` and
``u_ring/status_capture``), so the metal revisions tap a base that was prepared for them. A later
metal-only change of ``sfb`` can tap only what the released netlist holds: a signal that synthesis
merged into other logic or renamed has no net for a spare to join, and such a change needs new
base masks. The speed grade keeps no net for a known change.

``make m1`` and ``make eco-m1`` run ``eco/plan_spares.py`` on each routed base and then
``eco/apply_spares.tcl``. The plan finds the nets and registers that the change joins by name
(the nets that synthesis and layout keep for it, and the registers), picks the nearest free spare
of each kind, estimates each new net's wire and driver delay, and plans a spare delay cell where a
new path's estimated hold at the fast corner falls under 0.07 ns. A net that is already at the
fanout limit gets a spare buffer. The stage frees the spares it uses from their ties, connects
them, routes the 40 touched nets again and extracts. The plan on ``sfb_eco`` must equal the plan on
``sfb`` but for the moved port buffers, so both revisions carry the same change in the same cells.

.. list-table::
   :header-rows: 1

   * - Function
     - Spare
     - Island
   * - the drop event (``u_input.disabled_drop``) and its gate
     - ``spare_c2r1_flop_0``, ``spare_c2r1_nor2b_0``
     - c2r1, beside the input buffer's accept logic
   * - the sticky bit (``u_scheduler.disabled_drop_q``), its set-or-hold and the clear's inverter
     - ``spare_c0r0_flop_1``, ``spare_c0r0_a21o_0``, ``spare_c0r0_inv_0``
     - c0r0
   * - the status hold bit (``u_ring.status_hold_q[7]``), its load mux and a buffer for
       ``status_start``, whose nets were all at the fanout limit
     - ``spare_c0r0_flop_0``, ``spare_c0r0_mux2_0``, ``spare_c0r0_buf_0``
     - c0r0
   * - the read decode of ``STATUS`` and the bit 28 gate
     - ``spare_c0r0_nor2_0``, ``spare_c0r0_and2_0``, ``spare_c0r0_or2_0``
     - c0r0
   * - the status capture bit (``u_ring.status_capture_q[7]`` on ``ring_clk``), its load mux, the
       read gate and the bit 9 gate
     - ``spare_ring_ring_flop_0``, ``spare_ring_mux2_0``, ``spare_ring_nand2_0``,
       ``spare_ring_a21o_0``
     - ring

No delay cell was needed: the least new-path hold at the fast corner is +0.235 ns in both revisions.
``make check-m1-changes`` holds each revision to no cell added, removed, moved or resized against
its base, and lists the 18 reconnected cells (the 15 spares, the two ring shift flops that load
the new bits and the one base gate moved behind the spare buffer).

The mask list comes from an XOR of every GDS layer of the base and the metal revision
(``scripts/mask_list.py``, in ``make m1-masks`` and ``make eco-m1-masks``). It fails when a layer
other than Metal1 to Metal5 and Via1 to Via4 differs, or when none does, and ``make
test-mask-list-fails`` shows it refusing ``sfb_eco`` against ``sfb`` on Activ, Cont and GatPoly.
For ``sfb_m1`` against ``sfb`` the new masks are:

.. list-table::
   :header-rows: 1

   * - Layer
     - XOR area (um2)
   * - Metal2, Via1
     - 63.0, 1.0
   * - Metal3, Via2
     - 234.9, 5.2
   * - Metal4, Via3
     - 134.2, 0.9
   * - Metal5, Via4
     - 277.7, 0.6

Metal1, TopVia1, TopMetal1 and every front-end layer are unchanged, so the fab needs eight new
masks. The list for ``sfb_eco_m1`` against ``sfb_eco`` is in the run record.

Eight-tap derivative
--------------------

Release 1.2 adds ``sfb_t8``, the block at ``TAPS = 8`` with 13 SRAMs, and its ECO revision
``sfb_t8_eco``. They have the ports, clocks, modes, port budgets and exceptions of ``sfb`` and
``sfb_eco``, and the same set of views. Their outline, pins, supply straps and timing differ, so
a top level takes the views of the revision that it places. The port budgets, the exceptions and
the checks of the views above apply to them, with ``sfb_t8`` in place of the base revision and
``sfb_t8_eco`` in place of the ECO revision. The figures above are the base's.

The base's targets build and check the derivative with ``DESIGN=sfb_t8``, and its files lie in
``build/sfb_t8`` and ``build/sfb_t8_eco``.

.. list-table::
   :header-rows: 1

   * - Command
     - What it does
   * - ``make DESIGN=sfb_t8 gds``
     - ``sfb_t8`` from the RTL to its GDS, in ``build/sfb_t8/final``
   * - ``make DESIGN=sfb_t8 handoff``
     - its hand-off views, in ``build/sfb_t8/handoff``
   * - ``make DESIGN=sfb_t8 eco``
     - ``sfb_t8_eco`` on the routed ``sfb_t8`` database, in ``build/sfb_t8_eco/final``
   * - ``make DESIGN=sfb_t8 eco-handoff``
     - its hand-off views, in ``build/sfb_t8_eco/handoff``
   * - ``make DESIGN=sfb_t8 check-handoff``, ``make DESIGN=sfb_t8 check-eco-handoff``
     - each revision's views read in a one-instance top at every corner, as described above
   * - ``make DESIGN=sfb_t8 signoff-level``
     - both revisions of the derivative to GDS, the project's checks, the hand-off views and
       their checks, and the sign-off command on each, into ``build/signoff-sfb_t8`` and
       ``build/signoff-sfb_t8_eco``
   * - ``make signoff``
     - the same for every level, the base block's revisions first

The ECO plan writes the derivative's ``[frozen]`` exceptions into
``signoff/sfb_t8_eco.frozen.toml``, by the names that the derivative's base flow gives the DAC
port buffers. Like the base's file, it is committed with any change of the flow that renames
them.

.. list-table::
   :header-rows: 1

   * - Item
     - ``sfb_t8``
     - ``sfb_t8_eco``
   * - Die
     - 2918.16 x 1459.08 um
     - the same
   * - ``clk``, ``rst_n``
     - south edge, x = 1459.20 um and 1468.80 um
     - the same
   * - Modulator bus
     - south edge, Metal2, x = 58.56 um to 394.56 um
     - the same
   * - DAC bus
     - south edge, Metal2, x = 2509.44 um to 2816.64 um
     - east edge, Metal3, y = 87.36 um to 394.80 um
   * - ``ring_clk``
     - west edge, y = 28.98 um
     - the same
   * - ECO window
     - x > 2868.16 um, y < 729.54 um, free of pins, straps, blockages and halos
     - holds the DAC pins and their port buffers

The other pins' places are in the floorplan notes. The supply straps follow the base's rule. They
are 6 um wide and run from y = 11.12 um to 1447.96 um. The 57 straps stand every 50 um from
x = 63.16 um to 2863.16 um, and both the westernmost and the easternmost are ``VSS`` straps, so
``VSS`` has 29 and ``VDD`` 28. The easternmost stands just outside the ECO window, as in the base,
and the final DEF gives the pattern exactly. ``make DESIGN=sfb_t8 feeds`` writes the feed points
of a top grid from that DEF.

The derivative draws 45.1 mW at the typical corner on its workload (run 13), and its static drop
with feed points every 200 um is 0.97 mV (0.081%) on ``VDD`` and 0.94 mV (0.078%) on ``VSS``.
Its buses keep, at the slow corner of the hand-off check's top, +3.367 ns on the modulator inputs
and +3.567 ns on the DAC outputs in ``sfb_t8``, and +2.467 ns and +2.842 ns in ``sfb_t8_eco``
against the ECO's budgets. Its timing models differ from the block by at most 3.7 ps
(``ring_in_data`` setup at the fast corner) over 540 figures. The block's own part of the reset
paths is 0.75 ns for ``rst_n`` and 0.36 ns for ``ring_rst_n`` at the slow corner, and 0.30 ns and
0.15 ns at the fast corner, which the top level subtracts from its 8.0 ns bounds as for the base.

Speed grade
-----------

Release 1.4 adds ``sfb_135``, the base block with a core clock of 135 MHz (7.407 ns), and its ECO
revision ``sfb_135_eco``. The grade is a drop-in for ``sfb``: the same function, registers,
``ID``, ports, pins and pin order, outline, supply straps and macro places, so a top level that
has placed ``sfb`` swaps one abstract for the other, and ``sfb_135_eco`` for ``sfb_eco`` in the
same way. ``make DESIGN=sfb_135 check-abstract`` holds the grade's abstract to that of ``sfb``
(outline, and every pin's name, direction, use, layer, shape and place, supply straps included),
and the ECO revision's to that of ``sfb_eco``. Both run in ``make signoff``.

What changes for the top level is the clock and the bound on the asynchronous paths:

.. list-table::
   :header-rows: 1

   * - Item
     - ``sfb``, ``sfb_eco``
     - ``sfb_135``, ``sfb_135_eco``
   * - ``clk``
     - 8.333 ns
     - 7.407 ns
   * - ``ring_clk``, shift clocks
     - 40 ns, 50 ns
     - the same
   * - Modulator and DAC buses
     - 3.3 and 3.0 ns, ECO 4.2 and 3.8 ns
     - the same, in nanoseconds
   * - Ring ports
     - 16 ns
     - the same
   * - Crossings and asynchronous inputs
     - ``set_max_delay`` 8.0 ns
     - ``set_max_delay`` 7.0 ns

The neighbours' delays do not shrink with our clock, so the bus budgets stay in nanoseconds and
the port registers keep less slack than the base's. The constraints of the grade are the base's
files with the level's period and bound (``constraints/level.sdc``), which the Makefile sets for
each level and the sign-off configuration gives each mode. The flat constraints among the
hand-off views carry the numbers. The top level writes the resets' bounds at 7.0 ns, less the
block's own part of each reset path: 0.75 ns for ``rst_n`` and 0.38 ns for ``ring_rst_n`` at the
slow corner, and 0.31 ns and 0.15 ns at the fast corner.

``make DESIGN=sfb_135 handoff`` and ``make DESIGN=sfb_135 eco-handoff`` write the views into
``build/sfb_135/handoff`` and ``build/sfb_135_eco/handoff``, and ``make DESIGN=sfb_135
signoff-level`` builds, checks and judges both revisions. The ECO plan writes the grade's
``[frozen]`` exceptions into ``signoff/sfb_135_eco.frozen.toml``.

At the slow corner of the hand-off check's top, ``sfb_135`` keeps +2.343 ns on the modulator
inputs (``in_valid``), +2.591 ns on the credit outputs and +2.766 ns on the DAC outputs, and its
timing models differ from the block by at most 4.7 ps (``ring_in_data`` setup at the typical
corner) over 540 figures.

150 MHz derivative
------------------

Release 1.5 adds ``sfb_150``, the six-tap block with a core clock of 150 MHz (6.666 ns), and its
ECO revision ``sfb_150_eco``. They have the function, registers, ``ID``, ports, modes and
exceptions of ``sfb`` and ``sfb_eco``, the latter at the level's bound, and the pins keep the
base's order and sides. The derivative is not a drop-in for ``sfb``. It holds 16 macros of 256x32
in place of the base's 11, stands on its own die of 2918.16 x 1459.08 um, and has its own abstract,
pin places, supply straps and timing, so a top level takes the views of the revision that it
places.

What changes for the top level:

.. list-table::
   :header-rows: 1

   * - Item
     - ``sfb``, ``sfb_eco``
     - ``sfb_150``, ``sfb_150_eco``
   * - ``clk``
     - 8.333 ns
     - 6.666 ns
   * - ``ring_clk``, shift clocks
     - 40 ns, 50 ns
     - the same
   * - Modulator and DAC buses
     - 3.3 and 3.0 ns, ECO 4.2 and 3.8 ns
     - the same, in nanoseconds
   * - Ring ports
     - 16 ns
     - the same
   * - Crossings, asynchronous inputs and resets
     - ``set_max_delay`` 8.0 ns
     - ``set_max_delay`` 6.5 ns
   * - Power limit
     - 50 mW
     - 62.5 mW, the base's energy per composite sample
   * - Die
     - 2751.84 x 1375.92 um
     - 2918.16 x 1459.08 um
   * - Timing models
     - functional, at each corner
     - functional and shift mode, at each corner

As for the speed grade, the bus budgets stay in nanoseconds, since the neighbours' delays do not
shrink with our clock. The constraints are the base's files with the level's period and bound.
The top level writes the resets' bounds at 6.5 ns less the block's own part of each reset path,
which ``make DESIGN=sfb_150 check-timing-model`` prints in its NOTE lines.

The hand-off check's top, which reads each revision's views at the slow corner with the budgets
moved by the reference arrivals, gives these worst bus slacks (runs 28 and 29):

.. list-table::
   :header-rows: 1

   * - Bus
     - ``sfb_150``
     - ``sfb_150_eco``
   * - Modulator inputs, setup
     - +1.765 ns (3.3 ns budget)
     - +0.865 ns (4.2 ns budget)
   * - DAC outputs, setup
     - +1.800 ns (3.0 ns budget)
     - +0.956 ns (3.8 ns budget)
   * - Credit outputs, setup
     - +1.918 ns
     - the same
   * - Modulator inputs, hold
     - +0.347 ns
     - +0.347 ns

The base's targets build and check the derivative with ``DESIGN=sfb_150``.
``make DESIGN=sfb_150 handoff`` and ``make DESIGN=sfb_150 eco-handoff`` write the views into
``build/sfb_150/handoff`` and ``build/sfb_150_eco/handoff``, and ``make DESIGN=sfb_150
signoff-level`` builds, checks and judges both revisions. The ECO plan writes the derivative's
``[frozen]`` exceptions into ``signoff/sfb_150_eco.frozen.toml``, by the names that the
derivative's base flow gives the DAC port buffers.

The pins stand in the order of ``flow/pin_order.txt`` on the base's edges (the DAC bus on the east
edge in ``sfb_150_eco``, from ``eco/pin_order.txt``), and each group starts at the same share of
its edge, so the places follow the derivative's edges. The supply straps follow the base's rule,
laid from the west line of the ECO window, and the ECO window is the base's strip on this die. The
final DEF gives the pins and straps exactly, and ``make DESIGN=sfb_150 feeds`` writes the feed
points of a top grid from it.

Shift-mode timing models
~~~~~~~~~~~~~~~~~~~~~~~~

Beside the functional models, both revisions of the derivative hand off a timing model of the
scan shift mode at each corner, so that a top level can time scan shift through the block. The
models are ``woad_sfb_shift_slow.lib``, ``woad_sfb_shift_typ.lib`` and ``woad_sfb_shift_fast.lib``,
each with its reference arrivals in ``woad_sfb_shift_slow_arrivals.txt`` and the same for ``typ``
and ``fast``. ``SHIFT_MODELS_sfb_150`` in the Makefile selects them. The released revisions
(``sfb``, ``sfb_eco``, ``sfb_m1``, ``sfb_eco_m1``, ``sfb_t8``, ``sfb_t8_eco``, ``sfb_135`` and
``sfb_135_eco``) hand off no shift model, and their views are those released.

Each shift model is written as a functional one is, in a session of its own that loads one
corner, from ``constraints/shift.sdc`` without the input driving cells. In this mode both clocks
run at 50 ns, every port has a budget of 10 ns, and case analysis holds ``scan_en`` and
``scan_mode`` at 1 and both resets released at 1. ``scan_en``, ``scan_mode``, ``rst_n`` and
``ring_rst_n`` therefore have no arcs in the shift models. A top level loads the abstract and the
shift model of the corner in its shift mode, holds these four pins as the shift constraints
state, moves its port delays by the shift arrivals as in the functional mode, and times with
propagated clocks. Neither mode times a change of ``scan_en``.

``make DESIGN=sfb_150 check-handoff`` reads each shift model in the one-instance top at its
corner, under the shift constraints, beside the functional models, and ``make DESIGN=sfb_150
check-timing-model`` holds each shift model to the block as it does the functional ones. On the
routed ``sfb_150`` both passed. The shift models differ from the block by at most 5.2 ps over 534
figures, and the least slack at the top in the shift mode was a hold slack of 0.081 ns at
``in_data[23]`` at the fast corner.

``make DESIGN=sfb_150 test-check-handoff`` moves the hold arc of ``scan_in[0]`` in a copy of the
fast shift model by 1 ns and sees the top fail at that port alone. ``make DESIGN=sfb_150
test-check-timing-model`` moves the setup arc of ``scan_in[0]`` in a copy of the slow shift model
by 0.1 ns and sees the model check fail on that port alone.
