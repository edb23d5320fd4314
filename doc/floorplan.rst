Floorplan
=========

Woad-SFB is one flat block on a 2:1 die. Its 11 SRAMs stand in three columns that follow the
data flow from west to east: the input bins, then the tap banks in two columns with the coarse
buffer under the western one. Each pair of SRAMs faces one shared channel that holds the logic
serving the pair. The modulator bus enters on the west part of the south edge, the DAC bus
leaves at its east end, and the ring and scan pins sit on the west edge. The floorplan script
(``flow/floorplan.tcl``) finds every macro by its master and instance name and derives all places
from the core size, and its numbers live in ``flow/settings.tcl``. The figures below are those of
the current netlist at ``TAPS = 6``.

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
one row height (11.34 um) north and south and 10.08 um east and west, both on the track grids,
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

We size the TopMetal1 straps for a static drop well inside the 3% limit, since the top level
adds its own drop to the block's. With an activity of 0.1 at the inputs the placed block draws
136 mW at the slow corner before its clock tree; we take 160 mW, or 150 mA at 1.08 V.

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
top feeds the straps at both ends. A strap carries 5.6 mA against the 90 mA that the TopMetal1
current limit allows for 6 um. The drop that sign-off computes is in the run record.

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

``clk`` enters at the middle of the south edge. A trunk of two buffers runs north to the core's
centre, and an H-tree on Metal4 and Metal5 halves the core four times, across the width first,
down to 16 leaf regions of 683 x 338 um. A branch longer than 400 um gets repeaters at equal
steps, and a node that falls on a macro moves to the nearer of its long edges. The trunk and
H-tree use ``sg13g2_buf_16`` and route at double width and spacing. A branch whose half of the
core holds no sink is left out with its repeaters.

Below each leaf region's tap the tree is grown from the sinks up. The registers are clustered by
place into groups of at most eight, each with a buffer at its middle, and each level above
groups the buffers below it in the same way until the tap can drive what is left. A region thus
has as many levels as its sink count needs: two for most regions and three for the region of
633 sinks. Sizes even out one level between regions but not two, so the two regions of about 60
registers get two levels rather than one. Each buffer is first the smallest that keeps the
transition at its loads within 0.2 ns at the slow corner (about 0.13 ns at typical), and the
balance pass then grows a buffer whose registers arrive late and shrinks one whose registers
arrive early, from the top level down, as far as that transition allows. No buffer is added
for balance.

Placement leaves a clock gate by its enable logic, and some gates stood up to 165 um from the
registers that they clock. Since ``sg13g2_slgcp_1`` drives no better than ``sg13g2_buf_1``, the
tree stage first moves each gate to the middle of its registers. A gate with at most eight
loads then drives them directly, unless the transition at its registers stays over 0.21 ns at
the slow corner, about 0.14 ns at typical. Such a gate gets one buffer beside it, sized with the
leaf buffers. All gates of eight registers needed one, and 5 of 8 gates of seven and 15 of 64
gates of six.
A larger group gets a tree of its own after the gate, and the gate drives up to three of its
buffers beside it in place of a single top buffer. Where the gate's transition into those
buffers is over 0.21 ns once they are sized, a top buffer is put back beside the gate and the
buffers return to the middle of their registers. The balance pass grows a buffer beside a gate
only as far as the gate's transition allows. These transitions are timed with the gates' clock
pins off their nets, so that the clock net, which has no tree yet, does not slow the gates'
inputs. The gate's clock pin is a sink of its region's tree, one level above the depth of its
own tree, as the gate is about as slow as a buffer. Gates are found by their master, and groups
larger than the tree below a tap hang on the H-tree above it. Before an item hangs on a net, the
net's loads are counted; what does not fit goes to an added buffer of the same master beside the
net's driver, fed from the net above, so that no clock net drives more than eight loads. Each SRAM's two clock pins get an ``sg13g2_buf_16`` in front of them,
fed by a driver of its own that hangs on the net above the region's tap. The driver starts as an
``sg13g2_buf_1`` beside the SRAM's buffer. Where the SRAM then leads by less than its aim, the
driver grows one size a round; where it leads by more, the driver of whatever size moves towards
the tap in ten steps, so that its output drives more of the wire. Each round is legalized and
timed at the slow corner, and each SRAM keeps the setting nearest its aim whose pin transition
stays within 0.053 ns. Where the largest driver beside the buffer still leads by more than
0.015 ns less than the aim, the driver hangs on the net above its own and starts again from the
smallest size; on a full net it gets an added buffer of its own beside the net's driver, so that
no net drives more than eight loads. Where a driver at its last step leads by more than the aim,
such a buffer shrinks. Where the smallest driver still leads by more than 0.015 ns over the aim,
the driver gets a buffer of its own between it and its net, which starts at ``sg13g2_buf_16``
and shrinks, and after that hangs on the nearest net below that has room. A driver that has
moved up does not move down, and the other way round. A tree level is 0.1 to 0.25 ns at slow,
more than the 0.05 ns window of the 256x32 banks, and sizes and steps alone did not bridge it:
``g_tap[5]`` led by 0.224 ns at most on its net and by 0.326 ns at least on the net above, around
an aim of 0.281 ns. The buffers of its own fill that gap. The aims after routing are 0.27 ns for the 256x32 banks and 0.31 ns for
the 512x32. An earlier version stepped out only the smallest driver, and ``g_tap[5]``, which led
by 0.249 ns with an ``sg13g2_buf_1`` and 0.297 ns with an ``sg13g2_buf_2``, kept the smaller one
under its window. The lead is taken over the
flip-flops of the SRAM's wrapper, those behind the wrapper's own clock gates included, as the
clock check takes it; an earlier version also averaged the gates' clock pins, which arrive early,
and so read the lead up to 0.022 ns short. The taps take part in the
balance pass one level above the leaf trees, since a tap of a light region was as strong as one
of the heaviest and left its registers up to 0.1 ns early. A leaf region with fewer than ten
items joins the region whose centre lies nearest to its items, and its branch of the H-tree is
not built. On their own, the regions of one and two registers got two levels of single-load
buffers and left those registers 0.3 to 0.4 ns early. ``ring_clk`` has its own tap in the ring
corner with a tree grown in the same way, as deep as its highest gate needs, since the ring's
port drives the tap alone.

After the balance pass a trim pass moves what sizes cannot even out. Each clock gate and each
buffer that drives registers is judged by the mean arrival of the registers below it at the slow
corner. One more than 0.08 ns later than its clock's mean hangs on the net above its own, where
that net has fewer than eight loads, and one more than 0.08 ns earlier gets one size smaller or
hangs on the output of the nearest buffer beside it. A move is made only where the delay of the
level that it takes out or adds, as timed, brings the registers nearer the mean. Each move is then
timed, and it stays only where its registers came nearer the mean and the register spread of its
clock did not grow. Four rounds are run, each legalized and timed. The trim adds no buffer and
no level. It moves gates and buffers inside the SRAM wrappers as elsewhere, and the SRAM lead loop
runs after it, so that each SRAM follows its wrapper's registers. An earlier version undid the
trim moves under a wrapper whose lead the loop could not reach. On the netlist with
``u_input.u_round_gate`` it undid the moves of the capture and read gates of ``g_tap[4]`` and
``g_tap[5]`` and of one leaf buffer, and left the read flops of ``g_tap[5]`` at 2.09 to 2.15 ns
after routing. The undo is now a last resort, for an SRAM whose lead no setting brings into its
window. It undoes only the moves that took the lead out, up where the lead is short and down or
smaller where it is long, and it prints each. On this netlist it undoes nothing.

The tree stage estimates wires from the placement, and long clock wires are priced by the layer
they will route on. On Metal5 the platform's capacitance gives about 0.09 fF/um at slow, while
the routed and extracted horizontal clock wires read 0.14 to 0.16 fF/um. The gated trees that run
along an SRAM's long edge, up to 580 um of Metal5, thus came out up to 0.13 ns late after
routing, and the leads of the coarse buffer and ``g_bank[1]``, whose wrapper registers sit behind
such trees, grew from 0.334 and 0.333 ns to 0.401 and 0.394 ns. The tree stage now prices Metal5
at 1.5 times the platform's value. With that, routing still moved the leads by 0.011 ns down on
average and by 0.030 ns down at most (``g_bank[0]``), so the loop aims above the routed aims by
the largest drop for the 512x32, whose window has no ceiling, and by the mean for the 256x32. The
clock check at the tree stage reads its own estimate without this correction.

The project's clock check (``make check-clock-tree``) reads the arrival of the rising edge at
every register, clock gate and SRAM clock pin at both corners, and holds the latest to 3.0 ns and
the spread of the sinks, SRAM pins included, to 0.6 ns. Clock gates are nodes of the tree and
are reported apart. At the slow corner it also holds each SRAM's lead over the registers of its
wrapper to at least 0.30 ns for the 512x32 macros and to 0.25 to 0.30 ns for the 256x32 tap
banks, and the transition at the SRAM clock pins to 0.055 ns. Release 1.0 had 0.054 ns at worst
there at the tree stage and 0.049 ns after routing. The check prints the tree's cells by master.

These are the flow's own figures at the tree stage on the release 1.0 netlist, with wires
estimated from the placement, not sign-off's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - This tree
   * - Tree cells (buffers and gates)
     - 1,433
     - 702
   * - ``clk`` insertion at slow (ns)
     - 2.330
     - 1.904
   * - ``clk`` skew at slow, all sinks and registers (ns)
     - 0.535 and 0.333
     - 0.552 and 0.260
   * - ``clk`` skew at fast, all sinks and registers (ns)
     - 0.288 and 0.201
     - 0.244 and 0.127
   * - SRAM lead at slow, 512x32 (ns)
     - 0.248 to 0.278
     - 0.324 to 0.354
   * - SRAM lead at slow, 256x32 (ns)
     - 0.254 to 0.304
     - 0.313 to 0.361
   * - Clock power at typical (mW)
     - 22.4
     - 7.6

With the changes above, on the release 1.0 netlist at the tree stage, the flow reads 714 tree
cells, a register skew of 0.244 ns at slow (0.105 ns at fast), 0.509 ns over all sinks, and SRAM
leads of 0.25 to 0.32 ns for the 256x32 banks (``g_tap[2]`` at 0.319 ns stays over its window)
and 0.33 to 0.39 ns for the 512x32. No clock net drives more than eight loads. We did not route
that netlist again.

On the netlist with both sets of new clock gates (206 gates in all), the flow reads these
figures, with the routed block extracted as described under timing repair. The first two
columns are the tree before the gates were moved and buffered and before the small regions were
joined, the last two the present tree.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, tree stage
     - Before, routed
     - Tree stage
     - Routed
   * - Tree cells (buffers and gates)
     - 823
     - 823
     - 835
     - 835
   * - ``clk`` insertion at slow (ns)
     - 2.106
     - 2.107
     - 2.185
     - 2.195
   * - ``clk`` skew at slow, all sinks and registers (ns)
     - 0.725 and 0.585
     - 0.701 and 0.565
     - 0.705 and 0.482
     - 0.677 and 0.503
   * - ``clk`` skew at fast, all sinks and registers (ns)
     - 0.300 and 0.248
     - 0.298 and 0.254
     - 0.296 and 0.219
     - 0.289 and 0.225
   * - SRAM lead at slow, 512x32 (ns)
     - 0.298 to 0.376
     - 0.341 to 0.446
     - 0.318 to 0.334
     - 0.317 to 0.401
   * - SRAM lead at slow, 256x32 (ns)
     - 0.262 to 0.373
     - 0.266 to 0.436
     - 0.249 to 0.285
     - 0.241 to 0.284
   * - Worst clock-pin transition at typical (ns)
     -
     - 0.199
     -
     - 0.129

The transition at typical is the flow's own, from the routed block timed with the typical
libraries on the extraction at its nominal capacitance. On the clock pins it reads 0.63 to 0.66
of the slow corner's value, so the 0.21 ns gate limit at slow stands for about 0.14 ns at
typical. The tree cells are 206 gates, 51 ``sg13g2_buf_16``, 122 ``sg13g2_buf_8``, 120
``sg13g2_buf_4``, 294 ``sg13g2_buf_2`` and 42 ``sg13g2_buf_1``. The 39 buffers behind gates
outweigh the 23 top buffers that gates with trees no longer need and the three taps of the joined
regions.

The sign-off preview (slack, clocks and electrical checks only) of that routed block passed all
three: setup +1.148 ns at slow, hold +0.070 ns at fast, clock-pin transition at typical 126 ps at
worst with no pin over 150 ps, and port skew 0.153 ns at slow. The flow read setup +1.065 ns and
hold +0.072 ns. Its skew over all sinks at slow was 0.677 ns after routing, over the check's
0.6 ns, with the registers spread over 0.503 ns, and ``g_tap[5]`` led by 0.241 ns, under its
window.

With the trim pass, the Metal5 estimate and the new SRAM aims, the flow reads these figures. The
tree stage's column is the clock check's, on the estimate without the Metal5 correction; on the
tree stage's own estimate the skew over all sinks at slow reads 0.607 ns and over the registers
0.418 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree stage
     - Routed
   * - Tree cells (buffers and gates)
     - 835
     - 835
   * - ``clk`` insertion at slow (ns)
     - 2.059
     - 2.051
   * - ``clk`` skew at slow, all sinks and registers (ns)
     - 0.586 and 0.395
     - 0.552 and 0.415
   * - ``clk`` skew at fast, all sinks and registers (ns)
     - 0.281 and 0.219
     - 0.241 and 0.192
   * - SRAM lead at slow, 512x32 (ns)
     - 0.308 to 0.342
     - 0.319 to 0.358
   * - SRAM lead at slow, 256x32 (ns)
     - 0.261 to 0.285
     - 0.255 to 0.286
   * - Worst SRAM clock-pin transition at slow (ns)
     - 0.048
     - 0.047

The check passes all 35 items on the routed block. The tree cells are 206 gates, 56
``sg13g2_buf_16``, 115 ``sg13g2_buf_8``, 121 ``sg13g2_buf_4``, 308 ``sg13g2_buf_2`` and 29
``sg13g2_buf_1``. The flow reads setup +0.898 ns and hold +0.074 ns on the routed block. The
sign-off preview (slack, clocks and electrical checks only) passes all three: setup +0.966 ns at
slow, hold +0.070 ns at fast, clock-pin transition at typical 126.75 ps at worst with no pin over
150 ps, clock skew 0.422 ns, port skew 0.157 ns at slow and no pin over the fanout limit of eight.

Two aims are still missed. The tree has 835 cells against the 750 we aimed at, which 206 gates
leave out of reach without trading the limits above. The registers still spread over 0.415 ns
at slow after routing, against about 0.32 ns: the trim cannot move an early group by less than a
whole level, which overshoots, and the trim moves undone for the SRAM leads put back part of the
spread. The skew over all sinks is 0.552 ns, within the 0.6 ns limit but over the 0.5 ns we aimed
at. The lead of ``g_tap[5]`` is 0.255 ns, 0.005 ns inside its window, with the largest driver
beside its buffer.

The netlist with ``u_input.u_round_gate``, one more gate of eight registers, broke that tree.
The same scripts read the skew over all sinks at 0.735 ns at slow after routing, and the lead of
``g_tap[2]`` at 0.300 ns, at the edge of its window. With the lead loop moving drivers between
nets and no trim move undone, the flow reads these figures on that netlist. The tree stage's
column is the clock check's, on the estimate without the Metal5 correction.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before, routed
     - Tree stage
     - Routed
   * - Tree cells (buffers and gates)
     - 836
     - 840
     - 840
   * - ``clk`` insertion at slow (ns)
     - 2.258
     - 2.090
     - 2.128
   * - ``clk`` skew at slow, all sinks and registers (ns)
     - 0.735 and 0.575
     - 0.631 and 0.412
     - 0.614 and 0.458
   * - ``clk`` skew at fast, all sinks and registers (ns)
     - 0.322 and 0.276
     - 0.306 and 0.228
     - 0.270 and 0.225
   * - SRAM lead at slow, 512x32 (ns)
     - 0.313 to 0.336
     - 0.303 to 0.323
     - 0.320 to 0.348
   * - SRAM lead at slow, 256x32 (ns)
     - 0.262 to 0.300
     - 0.250 to 0.260
     - 0.244 to 0.278
   * - Worst SRAM clock-pin transition at slow (ns)
     - 0.044
     - 0.049
     - 0.046

The tree cells are 207 gates, 64 ``sg13g2_buf_16``, 119 ``sg13g2_buf_8``, 125 ``sg13g2_buf_4``,
297 ``sg13g2_buf_2`` and 28 ``sg13g2_buf_1``. The drivers of ``g_tap[4]`` and ``g_tap[5]`` hang
one net higher, on added buffers beside the tap, and the drivers of ``g_tap[2]`` and
``g_tap[5]`` each have a buffer of their own. The flow reads setup +0.991 ns and hold +0.073 ns on
the routed block, and the router leaves no DRC violation.

The sign-off preview (slack, clocks and electrical checks only) of this routed block passes all
three: setup +1.078 ns at slow, hold +0.058 ns at fast, clock-pin transition at typical 123.25 ps
at worst with no pin over 150 ps, clock skew 0.451 ns, port skew 0.166 ns at slow and no pin over
the fanout limit of eight.

We ran the tree stage twice more on the same placement, to see whether the result rests on a
lucky setting. The clock check reads these figures at slow at the tree stage. We did not route
these two runs, and we kept the settings above, which the runs give no reason to change.

.. list-table::
   :header-rows: 1

   * - Run
     - Skew, all sinks (ns)
     - Skew, registers (ns)
     - 256x32 leads (ns)
   * - Settings above
     - 0.631
     - 0.412
     - 0.250 to 0.260
   * - Trim tolerance 0.07 ns (0.08)
     - 0.631
     - 0.412
     - 0.250 to 0.260
   * - Balance tolerance 0.035 ns (0.03)
     - 0.609
     - 0.412
     - 0.249 to 0.261

The routed block still fails the clock check in three items. The skew over all sinks is
0.614 ns at slow, from the clock pins of the coarse buffer at 1.413 ns to the result flops of the
engine at 2.027 ns. The registers spread over 0.458 ns, and the coarse buffer leads its early
wrapper registers by 0.348 ns. The leads of ``g_tap[2]`` and ``g_tap[5]`` are 0.244 ns, under
their window. The loop read 0.270 and 0.278 ns for them at the tree stage. Routing took the leads
of the SRAMs whose drivers have buffers of their own 0.026 and 0.034 ns lower, against 0.003 to
0.011 ns for the others, more than the 0.011 ns that the loop allows for.

Routing moves single groups by 0.03 to 0.08 ns against the tree stage's estimate, while the
256x32 window is 0.05 ns wide and one size or level of the tree moves a group by about as much.
Two changes close the check:

- The trim pass keeps a move only where it brings its registers at least 0.04 ns nearer their
  clock's mean. It had kept a move of ``u_engine.u_result_gate`` from 0.141 ns early to 0.140 ns
  late, and routing added 0.08 ns to it, which made the result flops the latest sinks.
- A clock trim stage runs between detailed routing and the last hold repair. It extracts the
  routed block as the hold repair does and measures at slow each SRAM's lead, as the clock check
  takes it, and the arrivals of all sinks. It then resizes existing tree cells one size at a time
  on those parasitics: each SRAM's buffer, driver and the driver's own buffer, singly and in
  pairs, where the lead is off the middle of its window, and the leaf buffers and the buffers
  beside or below a clock gate above the latest and earliest sinks. A resize stays where it
  lowers a cost that weighs leads outside 0.255 to 0.295 ns (256x32) or 0.305 to 0.325 ns
  (512x32) most, then the skew over all sinks and the leads' distance from the middle of their
  windows, and where the transition at the clock pins stays within 0.21 ns at slow and at the
  SRAM pins within 0.053 ns. The changed cells are legalized with all others locked, their nets
  are routed again and the block is extracted and measured again, for up to four rounds. No cell
  is added or removed, and no sink changes level.

One size of the buffer in front of the driver of ``g_tap[5]`` moved its lead by 0.05 ns, and
the larger size made the SRAM later, not earlier, so the stage measures each move rather than
assuming its sign. The hold repair now starts from the
clock trim stage's block. On the netlist with ``u_input.u_round_gate`` the flow reads these
figures. The tree stage's column is the clock check's, on the estimate without the Metal5
correction, and the column before the trim is the clock trim stage's first measure.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tree stage
     - Routed, before the trim
     - After the trim
     - Final
   * - Tree cells (buffers and gates)
     - 840
     - 840
     - 840
     - 840
   * - ``clk`` insertion at slow (ns)
     - 2.090
     -
     - 2.073
     - 2.073
   * - ``clk`` skew at slow, all sinks and registers (ns)
     - 0.609 and 0.412
     - 0.550 and 0.410
     - 0.538 and 0.410
     - 0.538 and 0.410
   * - ``clk`` skew at fast, all sinks and registers (ns)
     - 0.293 and 0.228
     - 0.259 and 0.212
     - 0.259 and 0.212
     - 0.259 and 0.212
   * - SRAM lead at slow, 512x32 (ns)
     - 0.303 to 0.323
     - 0.316 to 0.347
     - 0.316 to 0.336
     - 0.316 to 0.336
   * - SRAM lead at slow, 256x32 (ns)
     - 0.250 to 0.260
     - 0.244 to 0.276
     - 0.264 to 0.276
     - 0.264 to 0.276
   * - Worst SRAM clock-pin transition at slow (ns)
     - 0.050
     - 0.047
     - 0.049
     - 0.049

The clock trim stage ran three rounds and changed seven cells, all in front of SRAMs: the
buffer and driver of the coarse buffer, of ``g_tap[2]`` and of ``g_tap[5]``, and the buffer of
the driver of ``g_tap[5]``. The first round took ``g_tap[5]`` from 0.244 ns to 0.304 ns, over its
window, and the second brought it back to 0.276 ns; the third found no move that helped. None
of the resizes that it tried on the leaf and gate buffers above the latest and earliest sinks
was kept.
The check passes all 35 items on the final block. The registers spread from 1.565 to 1.974 ns
at slow, with a mean of 1.812 ns. The earliest sinks are the clock pins of ``g_bank[2]`` and
``g_bank[3]`` at 1.436 ns, and the latest the read flops of ``g_tap[5]``. The tree cells are
207 gates, 59 ``sg13g2_buf_16``, 123 ``sg13g2_buf_8``, 127 ``sg13g2_buf_4``, 295
``sg13g2_buf_2`` and 29 ``sg13g2_buf_1``. The flow reads setup +1.046 ns and hold +0.071 ns on
the final block, after the hold repair added three cells, and the router leaves no DRC
violation.

The sign-off preview (slack, clocks and electrical checks only) of the final block passes all
three: setup +1.076 ns at slow, hold +0.062 ns at fast, clock-pin transition at typical
121.36 ps at worst, clock skew 0.421 ns, port skew 0.156 ns at slow and no pin over the fanout
limit of eight. The routed netlist holds 623 delay cells, 619 of them on SRAM inputs. We did not
run the full sign-off on this block.

Clock power comes from ``make clock-power``, which reads the sign-off's activity of the workload
on the pins whose names still hold and estimates wires from the placement. With the activity of
release 1.0's sign-off, whose names hold on only 65,015 of the 132,928 pins of this netlist, it
reads 6.5 mW at the tree stage and 6.6 mW routed. That figure is not comparable with the 6.9 mW
read before on an activity that held on 125,971 pins, which we did not have for this run.

On the extracted routed block of run 6 (release 1.0), with the capacitance of each corner scaled
as sign-off scales it:

.. list-table::
   :header-rows: 1

   * - Clock
     - Corner
     - Insertion (ns)
     - Skew, all sinks (ns)
     - Skew, registers (ns)
     - SRAM lead (ns)
   * - ``clk``
     - slow
     - 2.227
     - 0.438
     - 0.299
     - 0.245 to 0.299
   * - ``clk``
     - fast
     - 0.994
     - 0.214
     - 0.151
     - 0.119 to 0.153
   * - ``ring_clk``
     - slow
     - 0.664
     - 0.090
     - 0.090
     -
   * - ``ring_clk``
     - fast
     - 0.283
     - 0.037
     - 0.037
     -

Insertion is the late arrival with the 5% derate, and skew the spread of the arrivals midway
between early and late. The release 1.0 tree had 1,416 buffers.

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
