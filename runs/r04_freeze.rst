Run 4: RTL freeze
=================

The RTL is frozen at commit 6f75412, with TAPS = 6. From here on an RTL change needs a reason
from a report, a review or a failing test, named in its commit.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - TAPS
     - 6 (11 SRAM macros)
   * - Synthesized cells
     - 31,066 (4,333 flops), in the rebuild from a clean build folder
   * - Placed cells, routed block
     - 36,410 (1,416 clock tree, 645 delay cells)
   * - Die
     - 2751.84 x 1375.92 um, 3.786 mm2, a 2:1 rectangle
   * - Core
     - 2731.68 x 1353.24 um, 3.697 mm2
   * - Utilization at the first placement
     - 52.0% planned (cells with their allowance, and macros), 51.6% measured

The die follows from the synthesized cell area plus the flow's stated allowance for cells that
placement adds, and the macros, at 52% of the core (see the floorplan notes). The core size is
now fixed in ``flow/settings.tcl`` and no longer derived.

Two flow changes came with the freeze, and the layout was rebuilt from them:

- Every scan chain ends on a flop with a reset, because the four-state check of the routed
  netlist found ``scan_out[7:2]`` unknown outside shift. It passes now, as does the scan shift
  through all eight chains of the routed netlist (seven of 599 flops on ``clk``, one of 140 on
  ``ring_clk``).
- The fixed core size gives the same floorplan as the derived one.

Flow figures of the rebuilt block: setup +0.937 ns at the slow corner, hold +0.051 ns, before
the sign-off's own extraction.
