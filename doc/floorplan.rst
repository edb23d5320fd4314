Floorplan
=========

Woad-SFB is one flat block on a 2:1 die. Its 11 SRAMs stand in three columns that follow the
data flow from west to east: the input bins, then the tap banks in two columns with the coarse
buffer under the western one. Each pair of SRAMs faces one shared channel that holds the logic
serving the pair. The modulator bus enters on the west part of the south edge, the DAC bus
leaves at its east end, and the ring and scan pins sit on the west edge. The floorplan script
(``flow/floorplan.tcl``) finds every macro by its master and instance name and derives all places
from the core size, and its numbers live in ``flow/settings.tcl``. The figures below are those of
the base block at ``TAPS = 6``, and the eight-tap derivative, the speed grade and the 150 MHz
derivative have their own sections at the end.

.. code-block:: text

    north
    +----------------------------------------------------------------------------+
    | [IB0 N ]   |                 | [T0 N ]        |       | [T2 N ]       |    |
    |  input 0   |  IDFT,          |  pair 0        | final |  pair 1       |    |
    | [IB1 FS]   |  scheduler,     | [T1 FS]        | adder | [T3 FS]       |    |
    | [IB2 N ]   |  input select   |  coarse        |       | [T4 N ]       |    |
    |  input 1   |                 | [CB FS ]       |       |  pair 2       |    |
    | [IB3 FS]   |                 |                |       | [T5 FS]       |ECO |
    | ring  |  capture,            |                  output stage       window |
    | corner|  credits    ring and engine control                              |
    +----------------------------------------------------------------------------+
     south: in_* (west part)     clk rst_n     out_* (east end)

Core size
---------

The core is sized so that cells and macros fill 52% of it at the first placement. The cell
area is the synthesized area plus an allowance for the cells that the layout adds. We price each
kind by the cells that carry it and count its loads in the netlist:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Area (um2)
   * - Synthesized cells
     - netlist, without the constant buffers that placement removes
     - 459,361
   * - Scan flops
     - each of the 4,333 flops grows to its scan twin (``sg13g2_sdfrbpq_1``, 14.5 um2 more)
     - 62,894
   * - Tie cells
     - 5,467 tied pins (SRAM controls and flops without reset), eight to a tie cell
     - 4,964
   * - Hold cells
     - two delay cells (``sg13g2_dlygate4sd3_1``) on each of 582 SRAM inputs driven by logic
     - 19,008
   * - Buffer trees
     - clock (4,372 sinks), ``scan_en`` and resets (1,764 pins) with a fanout of eight, in
       ``sg13g2_buf_4``
     - 21,744
   * - Repair
     - 5% of the synthesized cells
     - 22,968
   * - Cells with the allowance
     - 28.6% over synthesis
     - 590,939
   * - Macros
     - 5 x 512x32 and 6 x 256x32
     - 1,330,850

The core must hold (590,939 + 1,330,850) / 0.52 = 3.696 mm2. With a die of 2:1 and a margin of
three rows (11.34 um) north and south and 10.08 um east and west, both on the track grids,
the die comes to 2751.84 x 1375.92 um and the core to 2731.68 x 1353.24 um (3.697 mm2, 52.0%).
The script prints these figures. Once the outline is frozen at RTL freeze,
``floorplan(core_size)`` holds the core and the derivation is no longer used.

After global placement, before the hold cells and the clock tree, the cells and macros fill
50.7% of the core. The routed block, with its clock tree, hold cells and repairs, fills about
52.5% (36,511 standard cells without fill).

Macros
------

Each SRAM has all its pins on one long edge, which is the south edge at N. The macros turn only
as N, FN, S or FS, so that their Metal2 pins keep the vertical track direction. We place them in
pairs around one channel: the bank at N stands above the channel with its pins down, the bank at
FS below it with its pins up. Pairs stand back to back, 20 um apart, and the columns fill from
the north edge down.

- The input column stands at the west core edge: IB0 N and IB1 FS around input channel 0, IB2 N
  and IB3 FS around input channel 1. Below it the south-west corner holds the input capture and
  the credits, next to the ``in_*`` pins.
- The west tap column takes the first half of the tap pairs, rounded down (T0 and T1). The
  coarse buffer CB stands under it at FS, facing up into its own channel against the back of T1.
- The east tap column takes the other pairs (T2 and T3, T4 and T5) and stands 50 um off the
  core's east edge (40 um beyond its halo).
- The IDFT channel between the input column and the west tap column holds the IDFT, the
  scheduler and the input select, where the five 512x32 outputs and the IDFT output meet. The
  final-adder channel between the tap columns takes the four partial sums. The two share the
  free width 3:1.
- The output stage has the south-east corner under the east tap column.

With another ``TAPS`` the pairs are counted anew, the west column takes half of them
rounded down and the east column the rest, so the columns grow or shrink by whole pairs. With
an odd ``TAPS`` the last bank is alone at the bottom of the east column, at N over its own
channel. The script stops if a column does not fit the core height.

Channels
--------

A channel's height comes from the cells that it holds at about 55% local density over the length
of its macros. The layout assigns those cells to the channel as a placement region.

- A tap channel holds its two banks' pin registers, the pair's registers and the logic in front
  of the pair's sums: four 12 x 14 multipliers and their adder. In the netlist that is about 45,000 um2
  for each pair (about 3,230 cells with 258 flops). Scan adds 3,700 um2, the hold cells at the two
  banks' inputs 3,500 um2 and repair 2,300 um2, so the channel holds about 54,600 um2. At 55%
  over 702.8 um that needs 141 um. We keep 160 um, which leaves room for the read data of both
  banks to turn into the channel and for the clock tree, and the channel starts at 40%.
- The ring corner, 200 um wide under the input column, holds the registers on ``ring_clk``,
  their three clock gates and the ring's logic in front of them (11,200 um2, 25% of the corner),
  next to the ring pins.
- The coarse channel holds the coarse buffer: 18,600 um2 in the netlist and about 24,700 um2
  with scan, hold cells and repair, which needs 66 um at 55% over 685.5 um. We keep 80 um.
- An input channel holds the pin registers of its two banks, 8,000 um2 in the netlist and about
  13,700 um2 in all, which needs 36 um. It also brings about 90 signal pins of each bank and the
  tie cells of their tied pins to the channel, so we keep 80 um. The rest of the input buffer
  stays free and is placed by the south-west corner and in the IDFT channel.
- The IDFT channel (405 um) and the final-adder channel (135 um) take the width that the three
  columns leave. The IDFT, the scheduler and the free part of the input buffer (250,000 um2 in
  the netlist) fill the IDFT channel and the south strip; the final adder is small, and its
  channel mostly carries the partial sums between the columns.

Every macro has a 10 um halo, kept as a hard placement blockage, and the rows are cut around it.
The open ends of each channel get a partial blockage 20 um deep at 50% density, so that the
routes into the channel find room. The regions serve global placement only. They are taken off
before the first repair, because legalization keeps every cell that belongs to no region out of
them and moved the buffers that repair adds for a channel's cells across its macros.

ECO window
----------

The southern half of the east edge is kept for the ECO that moves the DAC bus there. No pin,
supply strap, blockage or halo lies within 50 um of the die's east edge south of its middle, and
the mouth blockages are cut short at that line. The east tap column, whose lowest bank reaches
into the southern half, stands 40 um off the core edge with its halo. The rows between the
column and the core's east edge are removed from the column's lowest bank upwards, because only
straps inside the window could feed them. The floorplan check holds the placed layout to this,
supply pins included.

The output stage's 33 port registers stand in the south-east corner under the east tap column,
at x = 2099 to 2268 um and y = 223 to 382 um in the routed block. They lie 363 to 782 um (mean
630 um) from their own pins on the south edge and 483 to 653 um (mean 560 um) from the southern
half of the east edge, both counted along x and y.

Spare cells
-----------

From release 1.3 the base level carries spare cells, so that a late change of function can be
made with new metal and via masks alone (``sfb_m1`` and ``sfb_eco_m1`` in the integration notes).
The spares stand in islands on a regular grid, because a change may join logic anywhere on the
die and a long wire to a spare costs more delay than its gate. ``flow/spares.tcl`` places them
before global placement, at fixed places, so that placement fills the rows around them.

An island holds what a small change needs, and its mix is set in ``flow/settings.tcl``:

.. list-table::
   :header-rows: 1

   * - Kind
     - Cell
     - In each island
     - Why
   * - ``flop``
     - ``sg13g2_sdfrbp_1``
     - 2
     - a new register, with reset, clocked by ``clk``'s tree and stitched into its chain
   * - ``inv``, ``nand2``, ``nor2``, ``and2``, ``or2``, ``nor2b``
     - ``sg13g2_*_1``
     - 1 each
     - the common gates, ``nor2b`` for an AND with one input inverted
   * - ``mux2``, ``a21o``
     - ``sg13g2_mux2_1``, ``sg13g2_a21o_1``
     - 1 each
     - a register's load enable and a sticky bit's set-or-hold
   * - ``buf``
     - ``sg13g2_buf_4``
     - 1
     - a net at the fanout limit of eight, which an ECO cannot rebuffer otherwise
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - 1
     - a hold repair, since an ECO cannot place a new delay cell

The island beside the ring's registers also holds two ``ring_flop`` (``sg13g2_sdfrbp_1`` on
``ring_clk``'s tree, in chain 7). Every data input of a spare is tied low and every flop's reset
high through the island's own tie cells, at most eight loads each, and the gates' outputs are
open. The spares and their tie nets are kept from repair, resizing and buffer removal. The flops
are kept from the clock tree on, because the tree must first take their clock pins.

Grid and count
~~~~~~~~~~~~~~

The grid has 8 columns and 7 rows over the core, and an island is centred on the middle of each
grid cell, at x = 10.08 + (i + 0.5) x 341.46 um and y = 11.34 + (j + 0.5) x 193.32 um. The column
count keeps every island off the clock tree: the trunk and H-tree buffers stand on multiples of an
eighth of the core width, and the islands halfway between them, 171 um away. A grid point whose
island would come within 10 um of a macro halo, a channel mouth or the ECO window, or would miss
a row, is left out. Of the 56 points, 33 keep their island, most of them in the logic column
between the input banks and the west tap column, in the channels of the west tap column and in
the south of the die. The ring's island stands at the middle of the ring's corner.

An island has 12 spares and 4 tie cells, and the ring's 14 and 4, so the block holds 410 spares
in 34 islands with 136 tie cells. That is 1.2% of the 34,982 placed cells of run 16, against about
1% in the plan. An island takes two rows, 40 um by 7.56 um, and the islands together 0.4% of the
core area that the macros leave. Two channels hold no island, the one between input banks 1 and
2 and the coarse channel, since their grid points lie within 10 um of a halo, and a change there
takes spares up to 482 um away. The islands are pictured in run 16's record.

Pins and layers
---------------

Every signal pin lies on the south or west edge, placed from the pin-order file
``flow/pin_order.txt``; the order is given in the pin order document. Pins on the south edge are
on Metal2 and those on the west edge on Metal3, both on their tracks. Tracks on Metal1 to Metal5
have pitches of 0.48 um in x and 0.42 um in y. Signals route on Metal2 to Metal5. TopMetal1 carries
only the supply grid, and nothing is drawn on TopMetal2, which belongs to the top level.

Power grid
----------

The block has one supply domain. Metal1 rails (0.44 um) feed the rows, upright TopMetal1 straps
are the block's supply pins, and stacked vias join the two at each crossing. The straps of the
two nets alternate every half pitch, laid from the west line of the ECO window so that the
easternmost strap (``VDD`` at x = 2696.84 um) stands just outside it. Over each SRAM,
Metal5 straps 2 um wide at a 20 um pitch cross the macro's upright Metal4 pins (``VDD!``,
``VDDARRAY!``, ``VSS!``) and reach the TopMetal1 straps above. ``VDDARRAY!`` joins ``VDD``.

We size the TopMetal1 straps for the block's static drop limit of 0.2% per rail (2.4 mV), its
share of the 3%, since the top level adds its own drop to the block's. With an activity of 0.1 at
the inputs the placed block draws 136 mW at the slow corner before its clock tree; we take 160 mW,
or 150 mA at 1.08 V.

- Straps of 6 um at a 100 um pitch give each supply 27 straps, each carrying 5.6 mA. A strap is
  1,354 um long and has 4.7 ohm at 0.021 ohm per square. Fed at both ends, its loads spread along
  it, it drops 5.6 mA x 4.7 ohm / 8 = 3.3 mV; fed at one end only, 13 mV. The top level feeds it
  every 200 um, which lowers this to well under 1 mV.
- A via stack from a rail to a strap has 14 cuts on each of Via1 to Via4 (20 ohm a cut) and 6 on
  TopVia1 (4 ohm a cut), 6.4 ohm in all, and carries about 27 uA: 0.2 mV.
- A rail between two straps of its net (100 um) carries 0.45 uA per um at 0.31 ohm per um, and
  drops 0.2 mV at its middle.
- An SRAM draws under 1 mA, spread over six or more Metal5 straps of each net.

The block thus drops about 14 mV (1.2% of 1.2 V) at most on each rail, and under 4 mV where the
top feeds the straps at both ends. The block's 0.2% therefore relies on the top grid's feeds along
the straps, and with a feed every 200 um the block drops under 1.4 mV (0.12%). A strap carries
5.6 mA against the 90 mA that the TopMetal1 current limit allows for 6 um. The drop that sign-off
computes is in the run record.

Scan
----

The flops are replaced by their scan twins after the floorplan, each reading its own output
until the chains are stitched after global placement. The ``clk`` flops form chains 0 to 6 in
horizontal strips of equal count from south to north; the ``ring_clk`` flops form chain 7. A
chain runs east and back west in bands of 30 um, so that it starts and ends near its pins on the
west edge. No chain mixes clocks, and a chain that would end on a synchronizer's first stage ends
one flop later. The stitch stage writes ``chains.txt`` beside its checkpoint, one flop a line in
shift order. At ``TAPS = 6`` chains 0 to 6 hold 599 flops each and chain 7 holds 140.

Clock tree
----------

``clk`` enters at the middle of the south edge. A trunk of two ``sg13g2_buf_16`` runs north to
the core's centre, and an H-tree of the same buffer halves the core four times, across the width
first, down to 16 leaf regions of 683 x 338 um. A branch longer than 400 um gets repeaters at
equal steps, and a buffer that would fall on a macro moves to the nearer of its long edges. A
branch whose half of the core holds no sink is not built. The trunk and H-tree route on Metal4
and Metal5 at double width and spacing, and the last H-tree buffers are the leaf regions' taps.

Below each tap the tree is grown from the sinks up. The sinks are clustered by place into groups
of at most eight, each driven by a buffer at its middle, and each level above groups the buffers
below it in the same way until the tap can drive what is left. A region has as many levels as its
sink count needs, and at least one less than the deepest region, since sizes can even out one
level between regions but not two. A region with fewer than ten items joins the region whose
centre lies nearest to them, and its H-tree branch is not built. No clock net drives more than
eight loads, and an item that must hang on a full net goes to an added buffer beside the net's
driver.

Each buffer starts as the smallest that keeps the transition at its loads within 0.20 ns at the
slow corner. A balance pass then grows by one size each buffer whose registers arrive on average
more than 0.03 ns after the mean of their clock, and shrinks one whose registers arrive that much
early, as far as the transition allows, from the taps down. A trim pass then judges each clock
gate and each buffer that drives registers directly by the mean arrival of its registers. One more
than 0.08 ns late hangs on the net above its own, and one more than 0.08 ns early shrinks a size
or hangs on the output of a buffer beside it. A move stays only where it brings its registers at
least 0.04 ns nearer the mean without widening the register spread. Neither pass adds a buffer.

Clock gates (``sg13g2_slgcp_1``) are nodes of the tree. Placement leaves a gate by its enable
logic, and the tree stage first moves each gate to the middle of its registers. A gate with at
most eight registers drives them directly. A larger group gets a tree behind the gate, and the
gate drives up to three of its top buffers, which stand beside it. Where the transition at a
gate's loads is still over 0.21 ns at slow, the gate gets one buffer beside it, and the buffers of
its tree go back to the middle of their registers. The balance pass grows a buffer beside a gate
only as far as the gate's transition allows. The gate's clock pin is a sink of its region's tree
one level above the depth of its own tree, as a gate is about as slow as a buffer.

``ring_clk`` has a separate ``sg13g2_buf_16`` tap at the middle of its registers, with a tree grown
in the same way and as deep as its highest gate needs, since the ring's port drives the tap alone.

Each SRAM's two clock pins get an ``sg13g2_buf_16`` beside them, just outside the macro's halo,
fed by a driver that sets the SRAM's lead. The lead is the mean arrival of the flip-flops of the
SRAM's wrapper, those behind the wrapper's clock gates included, less that of the SRAM's clock
pins. It must be at least 0.30 ns for the 512x32 macros and 0.25 to 0.30 ns for the 256x32 tap
banks, at slow on the routed block, and we aim at 0.31 and 0.27 ns. Routing takes the leads
0.011 ns lower on average and 0.030 ns at most. The tree stage therefore aims higher by the
largest drop for the 512x32, whose window has no ceiling, and by the mean for the 256x32 (0.34
and 0.281 ns).

The driver hangs where a fourth tree level would, which in a region of two levels is the net above
the tap. After the trim pass it starts as an ``sg13g2_buf_1`` beside the SRAM's buffer. Where the
SRAM leads by less than its aim, the driver grows one size a round. Where it leads by more, the
driver moves towards the tap in ten steps, so that its output drives more of the wire. A tree
level is 0.1 to 0.25 ns at slow, more than the 256x32 window, and the driver can therefore also
change level. Where even the largest driver falls more than 0.015 ns short of the aim, it hangs on
the net above. Where the smallest driver at its last step still leads more than 0.015 ns past the
aim, it gets a buffer between it and its net, which starts at ``sg13g2_buf_16`` and shrinks, and
then hangs on the nearest net below that has room. A level may also give that buffer to a
smallest driver whose lead is still long at the step back from a step whose pins were too slow
(``cts(sram_deepen_after_slew)``). Each round is legalized and timed at slow, and
each SRAM keeps the setting nearest its aim whose clock-pin transition is within 0.053 ns. Where
no setting brings a lead into its window, the trim moves under its wrapper that pushed the lead
out are undone, latest first, and printed. The tree cells are then legalized and held in place.

The tree stage estimates wires from the placement and prices Metal5 at 1.5 times the platform's
capacitance. The platform's value gives about 0.09 fF/um at slow, where the routed and extracted
horizontal clock wires read 0.14 to 0.16 fF/um, and the gated trees along an SRAM's long edge run
up to 580 um on Metal5. The clock check at the tree stage reads the platform's values.

A clock trim stage runs between detailed routing and the last hold repair. On the extracted routed
block it resizes existing tree cells one size at a time, where that lowers a cost. The candidates
are each SRAM's buffer and driver, singly and in pairs, where the lead is off the middle of its
window, and the leaf buffers and the buffers beside or below a gate, up to three levels above the
nine latest and nine earliest sinks. The trunk, the H-tree and the gates keep their cells. A level
may also let the trim resize the H-tree's buffers above the earliest sinks, down to
``sg13g2_buf_4`` (``clock_trim(branches)``). A smaller one delays a whole region and keeps its
leads. It may also let the trim try the buffers above an SRAM wrapper's registers where that SRAM's
lead is outside its window, up to ``clock_trim(wrapper_cells)`` levels up. The cost weighs most the
leads outside 0.255 to 0.295 ns (256x32) and 0.310 to 0.345 ns (512x32), then the skew over all
sinks at slow and the leads' distance from the middle of their windows. A resize must keep the
transition within 0.21 ns at the clock pins and within the level's bound at the SRAM pins, or, at
an SRAM pin that the tree left over that bound, no slower than it was. The resized cells are
legalized with all others locked, only their nets are routed again, and the block is extracted and
measured again, for up to four rounds. A round that routing leaves worse than the one before is
undone, and the trim goes on from there without the sizes of that round. No cell is added or removed, and an SRAM's own buffer never goes below
``sg13g2_buf_8``, its size in release 1.0. Note that the 0.053 ns that the tree stage allows at an
SRAM pin is looser than the check's 0.0493 ns, so the trim and the check, not the tree stage, hold
the pins to release 1.0.

The base level reads ``flow/sfb.tcl`` after the settings, which lets its trim try the wrapper's
cells and, as in the eight-tap derivative, keeps the SRAM pins within 0.046 ns
(``clock_trim(sram_slew)``), because on the rule of run 35 the routes drawn again after the trim
took input bank 2's pins from within the bound of 0.049 ns to 0.0497 ns. On the start rule of run 34 tap bank 5's lead came out of routing at 0.245 ns with an
``sg13g2_buf_1`` driver, and at 0.300 ns with the ``sg13g2_buf_2`` that the trim chose. Three
smaller buffers above its capture registers brought it into the window. On the rule of run 35 the
routed block reads 2.034 ns of insertion and 0.532 ns of skew over every sink at slow, with leads
of 0.311 to 0.344 ns (512x32) and 0.259 to 0.286 ns (256x32) and 853 tree cells.

The project's clock check (``make check-clock-tree``) reads the arrival of the rising edge at
every register, clock gate and SRAM clock pin of both clocks at both corners. On the final block
it reads the extraction, with each corner's capacitance scaled as sign-off scales it. Insertion is
the late arrival with the 5% derate, and skew the spread of the arrivals midway between early and
late over registers and SRAM pins. The check holds 46 items:

- Each clock has arrivals at each corner, an insertion of at most 3.0 ns and a skew of at most
  0.6 ns.
- Each SRAM's lead at slow lies inside its window above.
- No SRAM clock pin at slow is slower than release 1.0's slowest SRAM pin (0.0493 ns). A pin
  slower than its own SRAM's figure in release 1.0 (``cts(sram_transition)``) is listed but
  passes.
- Each SRAM's clock pins are driven by a buffer of ``sg13g2_buf_8`` or larger, release 1.0's
  SRAM buffer.

It prints each SRAM's lead, pin transition and driver, and the tree's cells by master. The figures below
are the flow's clock check on the extracted routed block of run 9 (release 1.1, the flow of
commit 8d9d400) and of run 6 (release 1.0), at the slow corner unless stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Tree cells
     - 1,433 (1,416 buffers, 17 gates)
     - 840 (207 gates, 59 ``sg13g2_buf_16``, 123 ``sg13g2_buf_8``, 127 ``sg13g2_buf_4``,
       295 ``sg13g2_buf_2``, 29 ``sg13g2_buf_1``)
   * - ``clk`` insertion, slow and fast (ns)
     - 2.227 and 0.994
     - 2.073 and 0.918
   * - ``clk`` skew over all sinks, slow and fast (ns)
     - 0.438 and 0.214
     - 0.538 and 0.259
   * - ``clk`` skew over the registers, slow and fast (ns)
     - 0.299 and 0.151
     - 0.410 and 0.212
   * - SRAM lead, 512x32 and 256x32 (ns)
     - 0.256 to 0.299 and 0.245 to 0.291
     - 0.316 to 0.336 and 0.264 to 0.276
   * - Worst SRAM clock-pin transition (ns)
     - 0.049
     - 0.049
   * - ``ring_clk`` insertion and skew, slow (ns)
     - 0.664 and 0.090
     - 0.785 and 0.089
   * - ``ring_clk`` insertion and skew, fast (ns)
     - 0.283 and 0.037
     - 0.318 and 0.032

The check passes all 46 items on run 9's block, ``ring_clk`` included. Release 1.0 was not held
to the lead windows, and five of its 512x32 macros and one 256x32 bank lie outside them. In run 9
the clock trim stage changed seven cells in front of three SRAMs (the coarse buffer,
``g_tap[2]`` and ``g_tap[5]``) in two rounds, and a third round found nothing more. The first
round took the 256x32 leads from 0.244 to 0.276 ns to 0.264 to 0.304 ns, and the second brought
``g_tap[5]`` back from 0.304 to 0.276 ns. The three SRAMs' own buffers went from
``sg13g2_buf_16`` to ``sg13g2_buf_8``. Sign-off's power table of run 9 puts the
clock network at 5.65 mW at typical (21.95 mW in release 1.0). Three aims are not met:

- The tree has 840 cells against the target of 750. Its 633 buffers lie under the 680 that the
  plan priced, but the 190 new gates of release 1.1 are tree cells too.
- Four SRAMs have clock pins slower than in release 1.0, by 2.5 ps (coarse buffer), 0.6 ps
  (``g_tap[0]``), 3.7 ps (``g_tap[2]``) and 0.4 ps (``g_tap[3]``). Each is within release 1.0's
  slowest pin, and the check lists them.
- At the tree stage the check reads 0.609 ns of skew over all sinks at slow and fails there. That
  figure is an estimate, and only the routed figure is held to the limit.

Timing repair
-------------

Setup is repaired at the slow corner with a margin of 0.05 ns, after placement and again on the
global routes. Hold is repaired at both corners at once with a margin of 0.1 ns at the same two
steps, on estimated wires whose resistance and capacitance are raised by 10% at the slow
corner and lowered by 10% at the fast one. The scan enable is left free in these repairs, so
that the shift paths from one scan flop to the next get their hold repaired as well.

After detailed routing the block is extracted with the kit's rules, and each corner reads its
own copy of the result with the capacitance scaled by 1.12 (slow) or 0.88 (fast), as sign-off
scales it. A last hold repair then pads only the ends below 0.07 ns: the 0.05 ns that we keep
at sign-off, plus the 15 ps by which this extraction still reads hold better than sign-off's
(see run 6), rounded up. Cells placed earlier stay where they are, and only the nets that reach
a new cell are routed again. On the run 6 layout this repair added one delay cell. It now runs
on the block that the clock trim stage leaves (see Clock tree).

Checks
------

``make ci-flow`` runs the flow through global placement and fails on an endpoint that no
constraint times, a constraint that names nothing, a macro that is not fixed, turned wrongly,
off the grid, outside the core or overlapping another, and a supply pin off its net. The power
grid stage itself fails if either supply does not form one grid. ``make check-floorplan`` holds
the placed layout with its chains to the targets of this document, and ``make
test-check-floorplan`` shows that the check rejects a layout that breaks them. ``make
check-clock-tree`` and ``make test-check-clock-tree`` do the same for the clock tree.

Eight-tap derivative
--------------------

The derivative ``sfb_t8`` has 13 SRAMs, the base's five 512x32 macros (four input banks and the
coarse buffer) and eight 256x32 tap banks. It uses the base's floorplan script, settings and pin order. Its own
values, the frozen core size and the SRAM clock-pin table, are in ``flow/sfb_t8.tcl``, which the
flow reads after ``flow/settings.tcl``. The figures below are the floorplan script's on the
derivative's first synthesis (33,821 cells, 4,508 flops, 13 macros).

.. code-block:: text

    north
    +----------------------------------------------------------------------------+
    | [IB0 N ]   |                 | [T0 N ]        |       | [T4 N ]       |    |
    |  input 0   |  IDFT,          |  pair 0        | final |  pair 2       |    |
    | [IB1 FS]   |  scheduler,     | [T1 FS]        | adder | [T5 FS]       |    |
    | [IB2 N ]   |  input select   | [T2 N ]        |       | [T6 N ]       |    |
    |  input 1   |                 |  pair 1        |       |  pair 3       |    |
    | [IB3 FS]   |                 | [T3 FS]        |       | [T7 FS]       |ECO |
    |            |                 |  coarse        |                       |    |
    | ring  |                      | [CB FS ]       |       output stage  window |
    | corner|  capture, credits, ring and engine control                         |
    +----------------------------------------------------------------------------+
     south: in_* (west part)     clk rst_n     out_* (east end)

Core size
~~~~~~~~~

The core is sized by the base's rule, at 52% with the same allowance:

.. list-table::
   :header-rows: 1

   * - Item
     - Rule
     - Area (um2)
   * - Synthesized cells
     - netlist, without the constant buffers that placement removes
     - 500,103
   * - Scan flops
     - each of the 4,508 flops grows to its scan twin
     - 65,435
   * - Tie cells
     - 6,155 tied pins, eight to a tie cell
     - 5,588
   * - Hold cells
     - two delay cells on each of 686 SRAM inputs driven by logic
     - 22,404
   * - Buffer trees
     - clock (4,749 sinks), ``scan_en`` (4,723 pins) and resets (1,781 pins) with a fanout of
       eight, in ``sg13g2_buf_4``
     - 23,340
   * - Repair
     - 5% of the synthesized cells
     - 25,005
   * - Cells with the allowance
     - 28.3% over synthesis
     - 641,876
   * - Macros
     - 5 x 512x32 and 8 x 256x32
     - 1,523,384

The core must hold (641,876 + 1,523,384) / 0.52 = 4.164 mm2. With the base's margins the die
comes to 2918.16 x 1459.08 um (4.258 mm2, inside the specification's band of 4.15 to 4.37 mm2)
and the core to 2897.76 x 1436.40 um (4.162 mm2, 52.0%). The flow now takes this core from
``flow/sfb_t8.tcl`` and no longer derives it.

At the first placement the cells and macros fill 50.7% of the core, within the check's three
points of 52%, and the routed block holds 38,643 standard cells (runs 12 and 13).

Macros and channels
~~~~~~~~~~~~~~~~~~~

The four tap pairs are counted as in the base. The west tap column takes the first two (T0 and
T1, T2 and T3) with the coarse buffer under them, and the east tap column takes T4 and T5, T6 and
T7. The input column is as in the base.

.. list-table::
   :header-rows: 1

   * - Column or channel
     - Figure
   * - Input column
     - ends 327.3 um above the core's south edge
   * - West tap column, with the coarse buffer
     - ends 178.7 um above the core's south edge
   * - East tap column
     - ends 498.5 um above the core's south edge
   * - IDFT channel
     - 530.0 um wide
   * - Final-adder channel
     - 176.7 um wide, for the sums of four pairs
   * - Tap channels
     - 160 um, as in the base
   * - Input and coarse channels, ring corner
     - 80 um, 80 um and 200 um, as in the base

The IDFT and final-adder channels share the free width 3:1 as in the base, and both are wider
than the base's 405 and 135 um, because the die is wider. The output stage keeps the south-east
corner under the east tap column. That column holds two pairs as in the base, so the corner gains
the core's added height of 83.16 um.

Global placement fills each tap channel's region to 40.2 to 40.3% of its area, as the base's
three (40.1 to 40.4%), so the tap channels keep 160 um. The final-adder channel is the tightest
part of the routes: the global route of the routed placement has two gcells above 100% there, the
tightest at 133% where the four partial sums meet, and detailed routing closes it with no
violation (run 13).

ECO window and east clearance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO window keeps the base's rule. No pin, supply strap, blockage or halo lies within 50 um
of the die's east edge south of its middle, which on this die is x > 2868.16 um and y < 729.54
um. The east tap column stands 50 um off the core's east edge, 40 um beyond its halo, and its
lowest bank, T7, reaches into the southern half. As in the base, the row pieces between the
column and the core's east edge are removed from that bank upwards, 168 of them, because only
straps inside the window could feed them. The supply straps are laid from the
window's west line as in the base, and their places are given in :doc:`integration`.

The ECO revision ``sfb_t8_eco`` moves the DAC bus into the window with the same ECO script and
pin order. Its last pin stands at y = 394.80 um, under the lowest halo of the east tap column
(y = 499.86 um), so every pin's row reaches the core's east edge as the ECO plan requires.

In ``sfb_t8_eco`` the 33 port buffers stand at x = 2905.92 um beside their pins, and the DAC
bus keeps +2.842 ns at the slow corner against its 3.8 ns budget (run 14).

Pins
~~~~

The pin order is the base's, and every group starts at the same share of its edge, so the places
scale with the die. On Metal2 (south) they lie on the 0.48 um tracks, on Metal3 (west and east)
on the 0.42 um tracks.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge, start, pitch
     - First to last pin
     - Place (um)
   * - Modulator bus
     - south, 0.020, 9.6 um
     - ``in_valid`` to ``in_credit[3]``
     - x = 58.56 to 394.56
   * - Clock and reset
     - south, 0.500, 9.6 um
     - ``clk``, ``rst_n``
     - x = 1459.20, 1468.80
   * - DAC bus, ``sfb_t8``
     - south, 0.860, 9.6 um
     - ``out_valid`` to ``out_data[31]``
     - x = 2509.44 to 2816.64
   * - Register ring
     - west, 0.020, 5.04 um
     - ``ring_clk`` to ``ring_out_data``
     - y = 28.98 to 54.18
   * - Scan
     - west, 0.060, 5.04 um
     - ``scan_en`` to ``scan_out[6]``
     - y = 87.36 to 173.04
   * - DAC bus, ``sfb_t8_eco``
     - east, 0.060, 9.6 um
     - ``out_valid`` to ``out_data[31]``
     - y = 87.36 to 394.80, in steps of 9.24 or 9.66 um

Clock tree, scan and power grid
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree, the scan chains and the power grid are built by the base's rules. The H-tree's
16 leaf regions are 724 x 359 um. Each of the 13 SRAMs has its own clock buffer and the same lead
window as in the base. Tap banks 6 and 7 had no clock in release 1.0, so ``flow/sfb_t8.tcl``
gives each of them release 1.0's slowest SRAM pin, 0.0493 ns, as its own figure, beside the
release 1.0 figures of the other eleven SRAMs. The clock check holds every SRAM pin to 0.0493 ns
and lists one slower than its own figure, as in the base.

The floorplan and clock checks hold the derivative's layouts when they run with
``DESIGN=sfb_t8``, which also reads ``flow/sfb_t8.tcl`` after the settings.

The derivative's tree differs from the base's in two settings of ``flow/sfb_t8.tcl``. A late
unit of the tree stage's trim may take the nets beside a full net above its own, or the net above
those, each timed, because the SRAM drivers had filled the nets above four tap banks' capture
gates. The clock trim after routing tries the cells above the 100 latest and earliest sinks.
The routed block reads 2.232 ns of insertion and 0.582 ns of skew over every sink at the slow
corner, with 881 tree cells (run 13). The eight chains hold 4,508 flops, up to 624 in a chain.

On the scheduler of run 32 the same settings left 0.624 ns of skew over every sink and tap bank
6's lead at 0.245 ns. The earliest sinks were the clock pins of input banks 0 and 1, whose branch
of the H-tree drives a single buffer at its second and third levels and arrived 0.04 to 0.10 ns
ahead of the other branches at its last level. The latest were the output stage's delay
line and four tap banks' read captures, 0.2 ns after the mean. Three settings of the derivative
close it (run 33):

- The routed trim may resize the H-tree's buffers above the earliest sinks
  (``clock_trim(branches)``). It took five of them, the north-west branch's ``clk_h1_0`` and
  ``clk_h2_2`` among them, from ``sg13g2_buf_16`` to ``sg13g2_buf_8``, and one last-level buffer
  from ``sg13g2_buf_8`` to ``sg13g2_buf_16``.
- Where a lead is outside its window the trim also tries the buffers above the wrapper's
  registers (``clock_trim(wrapper_cells)``). Three buffers of tap bank 6's write registers went
  from ``sg13g2_buf_8`` to ``sg13g2_buf_4``, which raised its lead to 0.260 ns.
- Sign-off read the delay line's shift paths 0.035 ns worse at hold than the flow's extraction,
  against 0.015 ns in the base, because their capture clock runs about 300 um of leaf wire to the
  delay line's gate. The last hold repair pads the ends below 0.09 ns
  (``repair(routed_hold_margin)``), which placed 54 delay cells.

The routed block of run 33 read 2.355 ns of insertion and 0.563 ns of skew over every sink at
slow, with leads of 0.305 to 0.336 ns (512x32) and 0.260 to 0.285 ns (256x32) and 878 tree cells.

On the start rule of run 34 the trim twice shrank tap bank 3's own buffer to ``sg13g2_buf_8``
within its bound on the SRAM pins, and the routes drawn again took those pins to 0.0499 and
0.0501 ns, over release 1.0's 0.0493 ns. The derivative's trim therefore keeps the SRAM pins within
0.046 ns (``clock_trim(sram_slew)``). The routed block reads 2.343 ns of insertion and 0.548 ns of
skew over every sink at slow, with leads of 0.321 to 0.344 ns (512x32) and 0.256 to 0.292 ns
(256x32) and 888 tree cells.

Settings of one level alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 changes the base's layout and keeps the derivative's as released in 1.2. Two
settings that the derivative had alone moved to the base, because the base's layout now changes
anyway: the fill's removal of blockages narrower than a site (``final(sliver_width)``) and the
clock trim's 512x32 ceiling of 0.345 ns. These stay one level's alone:

.. list-table::
   :header-rows: 1

   * - Setting
     - ``sfb``
     - ``sfb_t8``
     - Reason
   * - ``floorplan(core_size)``
     - 2731.68 x 1353.24 um
     - 2897.76 x 1436.40 um
     - each outline is frozen from its level's first synthesis
   * - ``spares(columns)``
     - 8 (34 islands)
     - 0
     - the derivative has no metal revision and stays as released
   * - ``KEEP_NETS_*`` (Makefile)
     - five nets
     - none
     - the nets that the metal revisions tap; the derivative's netlist stays as released
   * - ``cts(sram_transition)``
     - 11 SRAMs
     - 13 SRAMs, taps 6 and 7 at 0.0493 ns
     - the derivative's taps 6 and 7 had no clock in release 1.0
   * - ``cts(trim_siblings)``
     - 0
     - 1
     - the derivative's full nets above four capture gates (run 13)
   * - ``clock_trim(ends)``, ``(trials)``, ``(rounds)``
     - 8, 30, 4
     - 100, 60, 6
     - the derivative's latest sinks are 96 registers behind four gates (run 13)
   * - ``clock_trim(sram_window)``, 512x32 floor
     - 0.310 ns
     - 0.305 ns
     - the base's coarse lead fell to 0.300 ns after a resize (run 16); the derivative stays as
       released
   * - ``cts(sram_back_to_best)``
     - 0
     - 1
     - tap bank 6's driver stepped back to a lead above the window (run 32)
   * - ``clock_trim(branches)``, ``(wrapper_cells)``
     - 0, 1
     - 1, 1
     - the early north-west branch and tap bank 6's lead on the new scheduler (run 33); the base
       takes the wrapper's cells for tap bank 5's lead (run 34)
   * - ``clock_trim(sram_slew)``
     - 0.046 ns
     - 0.046 ns
     - routing after the trim took the SRAM pins up to 0.002 ns over the trim's bound (run 34 in
       the derivative, run 35 in the base)
   * - ``routing(antenna_bridges)``
     - 0
     - 1
     - a diode on ``clk_h4_7_net`` was its ninth load against the fanout limit of eight (run 34)
   * - ``repair(routed_hold_margin)``
     - 0.07 ns
     - 0.09 ns
     - the delay line's shift paths read 0.035 ns worse at sign-off (run 33)

Each of the derivative's own values keeps its release 1.2 layout, and the base's tree and trim
settings were tried on the derivative in runs 12 and 13 and left skew over 0.6 ns there. Their
move to one value for both levels would need the derivative's layout to change, which release 1.3
does not ask for.

Speed grade
-----------

The 135 MHz grade ``sfb_135`` takes the base's floorplan as it stands: the frozen core of
2731.68 x 1353.24 um, the macro places, the channels, the ECO window, the pins in their order and
the power grid. Its flow reads ``flow/sfb_135.tcl`` after the base's settings. The abstract check
(``make DESIGN=sfb_135 check-abstract``, ``scripts/check_abstract.py``) holds the grade's abstract
to that of ``sfb``: the outline and each of the 97 pins with its direction, use, layer, shape and
place, the supply straps included. A copy of the grade's abstract with ``out_data[3]`` moved by
one pin pitch fails it on that pin alone (``make DESIGN=sfb_135 test-check-abstract-moved``), and
so do the small committed cases of a moved and a missing pin (``make
test-check-abstract-fails``). The ECO revision's abstract is held to that of ``sfb_eco`` in the
same way.

Spare islands
~~~~~~~~~~~~~

The grade carries the base's grid and mix of spares, and an island in every macro channel. The
grid misses input channel 1 and the coarse channel, because their grid points lie within 10 um of
a halo, so the grade adds one island in each (``spares(every_channel)``). A channel island stands
at its channel's mid-height on the grid column nearest the channel's middle, halfway between two
H-tree columns as the grid's islands are. At the channel's middle the island of input channel 1
stood on the H-tree buffer ``clk_h4_1`` (run 22). The grade thus holds 434 spares and 144 spare
ties in 36 islands, 1.19% of its 36,318 placed cells. The floorplan check finds the six macro
channels from the macros' places and orientations and holds the grade to an island in each. For
``sfb`` it lists the two empty channels as not held, since the released base stays as it is.

Tie cells
~~~~~~~~~

Placement regroups the tie cells' loads in eights along a serpentine through 30 um bands. In the
grade's first trial one band held seven write-data flops of tap bank 5 and a tied pin of input
bank 2, 2.3 mm apart, on one tie (0.80 ns of transition against the pin's 0.60 ns). In the grade
a group ends before a load more than 200 um from its first (``floorplan(tie_reach)``), which
takes 388 low and 326 high ties.

Clock tree and SRAM leads
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree is built by the base's plan and settings. The 512x32 read sets the grade, and its margin
grows with the macro's lead over its read flops, so the tree aims the 512x32 leads at 0.345 ns and
the clock trim holds them to 0.33 to 0.36 ns where the skew allows. After routing and the trim
the routed block reads 2.041 ns of insertion and 0.498 ns of skew over every sink at the slow
corner, with the 512x32 leads at 0.319 to 0.365 ns and the 256x32 leads at 0.257 to 0.285 ns
(848 tree cells, 207 of them gates). The trim took the skew from 0.535 to 0.498 ns and left input
bank 2 at 0.319 ns and input bank 3 at 0.326 ns, under the aim but above the 0.30 ns floor:
in its second round none of the 21 resizes that it tried lowered its cost, which weighs the skew
with the leads outside their windows.

On the scheduler of run 32 the routed skew over every sink came to 0.616 ns. The west half of the
H-tree drives only the input banks, the IDFT and the scheduler, and arrived 0.05 ns ahead of the
east half, so input bank 3's SRAM was the earliest sink, and tap banks 2 and 3's read captures were
the latest. The grade's trim may resize the H-tree's buffers above the earliest sinks
(``clock_trim(branches)``). It took ``clk_h2_0``, ``clk_h2_2``, ``clk_h3_0`` and ``clk_h4_9`` from
``sg13g2_buf_16`` to ``sg13g2_buf_8``, and the routed block reads 2.141 ns of insertion and
0.561 ns of skew at slow, with leads of 0.317 to 0.361 ns (512x32) and 0.263 to 0.295 ns (256x32)
and 846 tree cells (run 33).

Settings of the grade alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Setting
     - ``sfb``
     - ``sfb_135``
     - Reason
   * - core period and crossing bound (Makefile)
     - 8.333 ns, 8.0 ns
     - 7.407 ns, 7.0 ns
     - the grade's clock, and a bound under one core period
   * - ``spares(every_channel)``
     - 0
     - 1
     - an island in every channel; ``sfb`` stays as released
   * - ``floorplan(tie_reach)``
     - 0 (no reach)
     - 200 um
     - a tie spanned 2.3 mm in the grade's trial; ``sfb``'s ties stay as released
   * - ``cts(sram_aim)``, 512x32
     - 0.31 ns
     - 0.345 ns
     - the read margin grows with the lead
   * - ``clock_trim(sram_window)``, 512x32
     - 0.310 to 0.345 ns
     - 0.330 to 0.360 ns
     - the same reason
   * - ``KEEP_NETS_*`` (Makefile)
     - five nets
     - none
     - the grade keeps no net for a known change
   * - ``clock_trim(branches)``
     - 0
     - 1
     - the west half of the H-tree arrived early on the new scheduler (run 33)

150 MHz derivative
------------------

The derivative ``sfb_150`` holds 16 macros of one kind, ``RM_IHPSG13_2P_256x32_c2_bm_bist``
(702.83 x 136.97 um): eight input banks, six tap banks and two coarse banks (see
:doc:`specification`, 150 MHz derivative). It has its own outline and arranges the macros in
three columns of pairs (``floorplan(arrangement)`` set to ``pair_columns``). The floorplan script
and the base's settings serve it, and its own values are in ``flow/sfb_150.tcl``, which the flow
reads after ``flow/settings.tcl``. The figures below are the floorplan script's on the
derivative's synthesis at 6.666 ns (31,404 cells, 4,627 flops, 16 macros).

.. code-block:: text

    north
    +----------------------------------------------------------------------------+
    | [IB0 N ]   |                | [IB6 N ]   |       | [T2 N ]        |        |
    |  input 0   |  IDFT,         |  input 3   | final |  pair 1        |        |
    | [IB1 FS]   |  scheduler,    | [IB7 FS]   | adder | [T3 FS]        |        |
    | [IB2 N ]   |  input and     | [T0 N ]    |       | [T4 N ]        |        |
    |  input 1   |  coarse        |  pair 0    |       |  pair 2        |        |
    | [IB3 FS]   |  selects       | [T1 FS]    |       | [T5 FS]        |  ECO   |
    | [IB4 N ]   |                | [CB0 N ]   |                                 |
    |  input 2   |                |  coarse    |          output stage  window   |
    | [IB5 FS]   |                | [CB1 FS]   |                                 |
    | ring  |  capture,               engine control                             |
    | corner|  credits                                                           |
    +----------------------------------------------------------------------------+
     south: in_* (west part)     clk rst_n     out_* (east end)

Core size
~~~~~~~~~

The core is sized by the base's rule from the derivative's own synthesis, at 52% and 2:1. The
cells with the allowance come to 628,725 um2, 31.0% over synthesis, and the macros to
1,540,266 um2. With the base's margins the die comes to 2918.16 x 1459.08 um (4,257,883 um2) and
the core to 2897.76 x 1436.40 um. This is the die of ``sfb_t8``, by coincidence of the rule. We
froze the outline in ``flow/sfb_150.tcl`` at the first placement, before any closure work, and
the derivative's sign-off configuration narrows the die goal to 4,257,000 to 4,259,000 um2. At
the first placement the cells and macros fill 51.0% of the core.

Pair columns
~~~~~~~~~~~~

Each pair stands N over FS around one channel, as in the base. Pairs stand back to back 20 um
apart, every macro has a 10 um halo, and the columns fill from the north edge down.

- The west column stands at the core's west edge plus the halo and holds input banks 0 and 1
  (input channel 0), 2 and 3 (input channel 1) and 4 and 5 (input channel 2). Below it are the
  input capture, the credits and the ring corner.
- The middle column holds input banks 6 and 7 (input channel 3), tap banks 0 and 1 (pair 0) and
  the coarse banks 0 and 1 around the coarse channel. The engine's control fits below it.
- The east column stands 50 um off the core's east edge and holds tap banks 2 and 3 (pair 1) and
  4 and 5 (pair 2). The output stage fills the south-east corner under it.
- The IDFT channel between the west and middle columns holds the IDFT, the scheduler, the input
  FIFO state and the read selects of all ten banks behind the IDFT.
- The final-adder channel between the middle and east columns holds the final sum registers,
  and the tap channels of the three pairs open into it.

.. list-table::
   :header-rows: 1

   * - Column or channel
     - Figure
   * - West column
     - 1,172 um tall, ends 264.6 um above the core's south edge
   * - Middle column
     - 1,252 um tall, ends 184.6 um above the core's south edge
   * - East column
     - 938 um tall, ends 498.5 um above the core's south edge
   * - IDFT channel
     - 529.6 um wide
   * - Final-adder channel
     - 159.7 um wide
   * - Tap, input and coarse channels
     - 160 um, 80 um and 80 um, as in the base

The column heights include the halos. The base shares the free width 3:1 between its two logic
channels. Here the IDFT channel is sized from the cells that it holds. These are the registers
named ``u_idft.``, ``u_scheduler.``, ``u_input.g_bin``, ``u_input.fifo_``, ``u_input.round_``,
``u_input.port_``, ``u_coarse.coarse_``, ``u_coarse.fill_`` and ``u_coarse.write_pointer_`` with
the logic in front of them (``floorplan(idft_units)``), 348,512 um2 in the netlist. Their area
times the core's allowance (1.31), over the core height at the placement density of 0.60, gives
529.6 um. The final-adder channel takes the rest of the free width, 159.7 um, for the final sum
registers (``u_engine.total_*``, 11,157 um2) and the routes from the three pairs. Each channel's
region holds what it holds in the base: a tap pair's channel its banks' wrappers and multipliers,
an input channel its two banks' wrappers, and the coarse channel the coarse buffer. The
final-adder channel is a region of its own for the final adder's cells (``floorplan(adder_units)``),
over the core's height between the two columns, since without it the tap channels beside it drew
some of the final sum registers in (run 32).

The ECO window keeps the base's rule, on the same lines as on ``sfb_t8``'s die. It stays free,
and the row pieces east of the east column are removed from its lowest bank upwards, as in the
base. The pins keep the base's order and sides (``flow/pin_order.txt``), and their places follow
from the base's rule on the derivative's edges.

The floorplan check holds the level to the pair columns: each column's banks in one line and in
order from the north, the columns in order from west to east, the final sum registers between
the middle and east columns, the DAC registers in the south-east corner, and eight pairs that
share channels. ``make test-check-floorplan`` shows it failing on
``tests/cases/floorplan/bad_pairs.def`` for all four expected reasons. The placed ``sfb_150``
passed 211 of 211 items.

Spares and tie cells
~~~~~~~~~~~~~~~~~~~~

The derivative carries the grade's grid and mix of spares, with an island in every macro channel
(``spares(every_channel)``), and the grade's tie reach of 200 um (``floorplan(tie_reach)``). It
keeps no net for a known change.

Clock tree and SRAM leads
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree follows the base's plan: a trunk from the south, the H-tree on Metal4 and Metal5, leaf
trees, and the clock gates at the leaves. Every macro is a 256x32, so every lead must lie in
0.25 to 0.30 ns. The settings start from ``sfb_t8``'s. A late unit of the tree stage's trim may
take a net beside a full one (``cts(trim_siblings)``), and the routed clock trim tries the cells
above the 100 latest and earliest sinks, with 60 trials a round in up to six rounds. The level
adds four settings of its own, from its first tree (run 27):

- The tree stage's trim takes units 0.05 ns off their clock's mean (0.08 ns in the base), in up
  to six rounds. The first tree's trim stopped at a register spread of 0.324 ns and left units
  0.08 ns off the mean alone.
- The tree stage adds 0.018 ns to the 256x32 aim for what routing takes (0.011 ns in the base),
  because routing took the leads further under the tree stage's estimate than in the base, and
  four leads of the first tree lay under 0.25 ns.
- Every macro's clock pin is held to release 1.0's slowest SRAM pin, 0.0493 ns, since every
  macro stands in a new place. Held to its own 0.0434 ns, tap bank 0 kept a lead of 0.303 ns,
  because the routed trim could not shrink its buffer.
- The tree stage and the trim bound the SRAM pin transition at 0.049 ns (0.053 ns in the base).
  In the first tree tap bank 4's ``sg13g2_buf_1`` driver gave 0.0507 ns.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - First tree, global route (run 27)
     - Routed, after the clock trim (run 28)
   * - ``clk`` insertion (ns)
     - 2.051
     - 2.099
   * - ``clk`` skew over all sinks (ns)
     - 0.461
     - 0.402
   * - ``clk`` skew over the registers (ns)
     - 0.325
     - 0.279
   * - SRAM leads (ns)
     - 0.236 to 0.268, four under 0.25
     - 0.266 to 0.289
   * - Worst SRAM clock-pin transition (ns)
     - 0.0507 (tap bank 4)
     - every pin within 0.0493
   * - Tree cells
     -
     - 923, 222 of them clock gates
   * - ``ring_clk`` skew (ns)
     -
     - 0.078

The routed block passed all 61 items of the clock check.

On the scheduler of run 32, with the final adder's placement region, the routed trim left tap bank
1's lead at 0.311 ns, over the window, with its SRAM's pins at 0.047 ns, too near the trim's bound of
0.049 ns for a smaller buffer there. The level's trim therefore also tries the buffers above a
wrapper's registers where a lead is outside its window (``clock_trim(wrapper_cells)``), which
took the lead to 0.294 ns (run 33). That block read 2.133 ns of insertion, 0.500 ns of skew over
every sink and leads of 0.263 to 0.298 ns at slow, with 915 tree cells.

On the start rule of run 34, tap bank 1's driver reached 0.238 ns at ``sg13g2_buf_16`` on its
H-tree net, went up a level to 0.369 ns at ``sg13g2_buf_1``, and stepped out until its pins were
too slow, still 0.06 ns over the window, and the trim could bring it no lower than 0.345 ns. The
level therefore hangs such a driver below a buffer of its own (``cts(sram_deepen_after_slew)``),
which tap bank 1 and input bank 4 took. The routed block reads 2.086 ns of insertion, 0.434 ns of
skew over every sink and leads of 0.256 to 0.291 ns at slow, with 923 tree cells, and passes all
61 items of the clock check.

On the start rule of run 35 routing took tap bank 1's lead to 0.326 ns and tap bank 5's to 0.245
ns. The trim shrank tap bank 5's own buffer within the bound of 0.049 ns, and routing took its pins
to 0.050 ns, so the level's trim keeps the SRAM pins within 0.046 ns (``clock_trim(sram_slew)``).
Tap bank 1 then stopped at 0.302 ns: every one-step resize of its own buffer, its driver and the
buffers just above its wrapper's registers raised its lead or moved it by 0.14 ns, while the leaf
buffer two levels above its write registers took it to 0.294 ns. The level's trim therefore tries
the wrapper's buffers up to three levels up (``clock_trim(wrapper_cells)`` 3).

Routing
~~~~~~~

In this level detailed routing cures antenna violations by metal bridges alone
(``routing(antenna_bridges)``), because a diode that the router added on the H-tree net
``clk_h4_5_net`` was its ninth load against the fanout limit of eight. The global route of run 27
had 7 gcell edges over capacity (4 on Metal2, 3 on Metal4), the tightest at (1080, 202) um below
the middle column, and detailed routing closed them with no violation.

Settings of the derivative alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The released levels keep their layouts, so these settings are the derivative's alone, in the
Makefile and ``flow/sfb_150.tcl``.

.. list-table::
   :header-rows: 1

   * - Setting
     - ``sfb``
     - ``sfb_150``
     - Reason
   * - core period and crossing bound (Makefile)
     - 8.333 ns, 8.0 ns
     - 6.666 ns, 6.5 ns
     - the derivative's clock, and a bound under one core period
   * - ``floorplan(core_size)``
     - 2731.68 x 1353.24 um
     - 2897.76 x 1436.40 um
     - frozen from the derivative's first synthesis and placement
   * - ``floorplan(arrangement)``
     - ``tap_columns``
     - ``pair_columns``
     - eight input and two coarse banks
   * - ``spares(every_channel)``, ``floorplan(tie_reach)``
     - 0, 0
     - 1, 200 um
     - the grade's islands and tie reach
   * - ``cts(trim_siblings)``, ``clock_trim(ends)``, ``(trials)``, ``(rounds)``
     - 0, and 8, 30, 4
     - 1, and 100, 60, 6
     - ``sfb_t8``'s settings, which the level starts from
   * - ``cts(trim_tolerance)``, ``cts(trim_rounds)``
     - 0.08 ns, 4
     - 0.05 ns, 6
     - the first tree's trim stopped at a register spread of 0.324 ns
   * - ``cts(sram_route_offset)``, 256x32
     - 0.011 ns
     - 0.018 ns
     - the first tree's leads under the window
   * - ``cts(sram_transition)``
     - 11 SRAMs, each its release 1.0 figure
     - 16 SRAMs at 0.0493 ns
     - every macro stands in a new place
   * - ``cts(sram_slew)``
     - 0.053 ns
     - 0.049 ns
     - tap bank 4's pin at 0.0507 ns in the first tree
   * - ``routing(antenna_bridges)``
     - 0
     - 1
     - a diode overloaded an H-tree net
   * - ``cts(sram_deepen_after_slew)``
     - 0
     - 1
     - tap bank 1's driver stepped back at 0.364 ns, over the window (run 34)
   * - ``clock_trim(wrapper_cells)``
     - 1
     - 3
     - tap bank 1's lead at 0.302 ns with the nearest level alone (run 35)
   * - ``repair(route_setup_func)``
     - 0
     - 1
     - with the scan enable free the setup repair on the global routes left the func mode's worst
       path at -0.318 ns (run 35)
   * - ``KEEP_NETS_*`` (Makefile)
     - five nets
     - none
     - the derivative keeps no net for a known change
