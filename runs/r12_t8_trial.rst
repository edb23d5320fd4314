Run 12: trial of the eight-tap derivative
=========================================

The derivative ``sfb_t8`` is the block at ``TAPS = 8`` from the RTL of release 1.1. Before any
closure work we synthesized it, derived and froze its outline by the base's rule, and judged the
placement and the global route. The figures come from the flow of commit dbabbd2 (``make
DESIGN=sfb_t8``), whose placement stages are those of the first derivative build.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - Clock gates
     - SRAMs
     - Standard-cell area (um2)
   * - ``sfb`` (release 1.1)
     - 30,090
     - 4,248
     - 207
     - 11
     - 457,615
   * - ``sfb_t8``
     - 33,821
     - 4,508
     - 215
     - 13
     - 503,670

The two extra taps add two tap banks, four multipliers, 260 flops and eight clock gates (the new
banks' write, read and capture gates, and the operand and sum gates of the fourth multiplier
pair). The cell counts are the synthesis summary's, macros included. The level check read 13 SRAMs in the
netlist, and the same check stopped a six-tap build in the derivative's folder (``LEVEL FAIL
sfb_t8: the netlist holds 11 SRAMs, the level has 13``).

Outline
-------

The floorplan stage prices what placement adds to the netlist and sizes a 2:1 die whose core
holds cells and macros at 52%::

   Synthesized cells 500103 um2 (4508 flops, 215 clock gates), macros 1523384 um2
   Loads: 6155 tied pins, 686 SRAM inputs from logic, 1781 reset pins, 4749 clock sinks
   Cells with the allowance 641876 um2, 28.3% over synthesis
   Die 2918.16 x 1459.08 um, core 2897.76 x 1436.40 um, utilization 52.0% planned

The die is 4.258 mm2, inside the locked band of 4.15 to 4.37 mm2. We froze the core at 2897.76 x
1436.40 um in the derivative's settings before the clock tree was built, and the derivative's
sign-off configuration holds the die to 4.257 to 4.259 mm2 from then on.

Placement and global route
--------------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS at slow (ns)
     - Cells
     - Note
   * - Detailed placement
     - +0.840
     - 36,218
     - scan flops, clock gates, 5% derate and 250 ps uncertainty in
   * - Timing repair after the tree
     - +1.088
     - 
     - hold at both corners +0.100
   * - Global route
     - +0.523
     - 
     - on the global route's estimates; the base read +0.435 here

The tap channels keep the base's 160 um. Global placement fills each of the four tap channels'
regions to 40.2 to 40.3% of its area with 3,215 to 3,237 cells, as the base's three (40.1 to
40.4%). The global route has one gcell over capacity on Metal2 (104%, at 1972.8, 950.4 um, the
mouth of the final-adder channel between the columns), and detailed routing later closed with
no violation. A second global route on the same placement, in ``flow/congestion.tcl``, reads::

   Metal2  demand 21.2%   Metal3  22.9%   Metal4  13.6%   Metal5  9.5%
   81810 gcells: 910 above 90%, 1 above 100%; the tightest is 114% at (907.2, 259.2) um

.. image:: r12_congestion.png
   :width: 100%

The tap channels run at 60 to 90% of their tracks and the final-adder channel at 90 to 100%,
where the four partial sums meet. The one gcell over 100% lies in the input capture logic in the
south-west, as in the base. Nothing in the map asks for a wider channel, so every channel keeps
the base's size.

.. image:: r12_units.png
   :width: 100%

The picture is the detailed placement by unit: the input column in the west, the IDFT between it
and the west tap column, T0 to T3 and the coarse buffer in the west tap column, T4 to T7 in the
east tap column, the final adder between the columns, and the output stage under T7.

What was not checked
--------------------

- The placement was judged by the flow's own timing and the sign-off command's early run
  (constraints, exceptions and SDC, 4 of 4 passed). The early run times nothing.
- The congestion picture is the global route of a later build (the tree of commit dbabbd2), on the
  same placement.
