Run 22: trial of the speed grade
================================

The speed grade ``sfb_135`` is the base block at TAPS 6 with a core clock of 7.407 ns and a bound
of 7.0 ns on its crossings and asynchronous inputs. Before any change for it we built it through
global route with the base's RTL, the base's floorplan, pins and grid, and the grade's spare
islands, and read every class of endpoint (``make DESIGN=sfb_135 route_global endpoint-classes``,
``make DESIGN=sfb_135 check-clock-tree CLOCK_STAGE=route_global``). The trial took three
builds. The first showed one electrical fault and the third is the flow of the grade as released.

Synthesis
---------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - SRAMs
     - Standard-cell area (um2)
   * - ``sfb`` at 8.333 ns
     - 29,985
     - 4,248
     - 11
     - 456,322
   * - ``sfb_135`` at 7.407 ns
     - 30,255
     - 4,248
     - 11
     - 460,111

The shorter period costs synthesis 270 cells and 0.8% of area. Registers and SRAMs are the same.

Endpoints by class
------------------

Setup at the slow corner and hold at both corners, in ``func``, on global-route parasitics after
the tree and its repairs. No endpoint of any class fails in either build, and in the grade's flow
none lies under 0.1 ns of setup or hold.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup, first build (ns)
     - Setup, grade's flow (ns)
     - Worst path in the grade's flow
   * - 512x32 read
     - +0.201
     - +0.232
     - ``u_input.g_bank[2]``, ``B_DOUT[17]`` to its read flop
   * - 256x32 read
     - +1.229
     - +1.178
     - ``u_engine.g_tap[3]``, ``B_DOUT[0]`` to its read flop
   * - SRAM inputs
     - +5.090
     - +5.005
     - ``u_input.g_bank[0]``, read enable to ``B_MEN``
   * - Engine
     - +0.258
     - +0.247
     - ``u_engine.g_tap[5].take_new_q`` to ``u_engine.g_pair[2].sum_i_q[21]``
   * - IDFT
     - +0.296
     - +0.181
     - ``u_idft.term_index_q[0]`` to ``u_idft.buffer_q[4][33]``
   * - Scheduler
     - +0.343
     - +0.306
     - ``u_scheduler.reference_q[4]`` to ``u_scheduler.level2_rounds_q[7]``
   * - Buffers and output
     - +0.396
     - +0.634
     - ``u_input.port_bin_q[0]`` to the write gate of input bank 1
   * - Ring
     - +2.050
     - +1.708
     - core reset to a ring synchronizer's reset
   * - Resets and inputs
     - +0.993
     - +0.894
     - ``rst_n`` to ``u_core_reset``, against the 7.0 ns bound
   * - Outputs
     - +1.536
     - +1.097
     - a capture enable to ``scan_out[6]``
   * - Crossings, ring to core and back
     - +5.685, +5.831
     - +5.704, +5.869
     - the staged plan to ``command_capture_q``, the status hold to ``status_capture_q``

The worst read of each 512x32 macro in the grade's flow was +0.260 ns (coarse buffer), +0.309,
+0.290, +0.232 and +0.244 ns (input banks 0 to 3), and the 256x32 reads kept +1.178 to +1.497 ns.
The engine's product to pair sum, which the plan expected to fail at 7.407 ns (run 6 had 7.12 ns
of logic there at +1.048 ns), keeps +0.247 ns once synthesis and repair see the shorter period.
The worst hold ends are the SRAM inputs (+0.104 ns, a tap bank's ``A_DIN``), ``in_superframe``
(+0.102 ns) and a ring port (+0.126 ns), which the hold repair on the extracted routes serves.

The clock check on the grade's global route::

   clock     corner  sinks insertion   skew registers     SRAM offset
   clk       fast     4202     0.827  0.233     0.149  0.103 to 0.158
   clk       slow     4202     1.960  0.556     0.339  0.251 to 0.374
   clock tree cells: ... 848 in all
   46 passed, 0 failed

The 512x32 leads lie at 0.336 to 0.374 ns and the 256x32 leads at 0.251 to 0.268 ns, inside
their windows. Global route ends without overflow.

Clock network power of the first tree
-------------------------------------

``make DESIGN=sfb_135 clock-power POWER_STAGE=cts`` prices the first tree at the typical corner
on placement wires, with the workload's activity from the grade's sign-off power run at 7.407 ns.
The clock group comes to 6.89 mW of 39.22 mW. The base's routed clock network draws 5.77 mW at
120 MHz (run 16), which is 6.49 mW at 135 MHz, so the first tree is in line with the base's plan
and gives no reason to change it. The routed grade's sign-off split is in run 23.

What the trial fixed
--------------------

- **Tie cells.** The first build's global route had one slew fault: ``A_BIST_BM[31]`` of input
  bank 2 at 0.80 ns against its 0.60 ns limit. Placement regroups the tie cells' loads in eight
  along a serpentine through 30 um bands, and in the band at y = 575 um it put seven write-data
  flops of tap bank 5 (x = 2,316 to 2,615 um) and the input bank's tied pin (x = 20 um) on one
  tie, which then drove 2.3 mm of wire. A group now ends before a load more than 200 um from its
  first one (``floorplan(tie_reach)``, the grade's settings alone), which gave 388 low and 326
  high ties against 357 and 315 and left no slew fault.
- **Channel islands.** The grade puts a spare island in each macro channel that the grid leaves
  without one. The second build put them at the middle of the channel, and the routed floorplan
  check failed on ``tree buffer clk_h4_1 stands 0.0 um from island input1``: the channel's middle
  lies on an H-tree column. The islands now stand on the grid column nearest the channel's
  middle, halfway between tree columns, as the grid's islands do: input channel 1 at x = 503 um
  and the coarse channel at x = 1,527 um.

No RTL change was needed, so the grade has no define and its latency stays 46 cycles.

Not checked here
----------------

The trial's figures are the flow's own, on estimated parasitics. The sign-off's figures are in
run 23's record.
