Run 27: trial of the 150 MHz derivative
=======================================

The derivative ``sfb_150`` is the six-tap block at a core clock of 6.666 ns with its input bins
in eight and its coarse buffer in two 256x32 macros (``SFB_BANKS_256``), a bound of 6.5 ns on its
crossings and asynchronous inputs, and an outline of its own. Before any change for timing we
built it through global route with the new memories and no other RTL change, on the pair-column
floorplan, the grade's spare islands and tie reach, and ``sfb_t8``'s tree and trim settings, and
read every class of endpoint (``make DESIGN=sfb_150 route_global endpoint-classes``, ``make
DESIGN=sfb_150 check-clock-tree CLOCK_STAGE=route_global``) at commit 9708126.

Synthesis and outline
---------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Flops
     - SRAMs
     - Standard-cell area (um2)
   * - ``sfb_135`` at 7.407 ns
     - 30,255
     - 4,248
     - 11
     - 460,111
   * - ``sfb_150`` at 6.666 ns
     - 31,404
     - 4,627
     - 16 (all 256x32)
     - 484,477

The five more wrappers bring 379 flops. The core-size rule at 52% gave a die of 2918.16 x 1459.08
um (core 2897.76 x 1436.40 um), which we froze at this first placement. Placement came to 51.0%.
The IDFT channel came out 529.6 um wide from the 348,512 um2 of cells it holds, and the
final-adder channel 159.7 um.

Endpoints by class
------------------

Setup at the slow corner and hold at both corners, in ``func``, on global-route parasitics after
the tree and its repairs. No endpoint of any class fails.

.. list-table::
   :header-rows: 1

   * - Class
     - Setup (ns)
     - Hold (ns)
     - Worst setup path
   * - Input-bank read
     - +0.726
     - +1.631
     - ``u_input.g_bank[2]``, ``B_DOUT[18]`` to its read flop
   * - Coarse read
     - +0.674
     - +1.694
     - ``u_coarse.g_bank[0]``, ``B_DOUT[31]`` to its read flop
   * - Tap-bank read
     - +0.531
     - +1.603
     - ``u_engine.g_tap[4]``, ``B_DOUT[21]`` to its read flop
   * - SRAM inputs
     - +4.538
     - +0.100
     - ``u_engine.g_tap[1]``, read enable to ``B_MEN``
   * - Engine
     - +0.111
     - +0.155
     - ``u_engine.g_tap[5].take_old_q`` to ``u_engine.g_pair[2].sum_q_q[25]``
   * - IDFT
     - +0.249
     - +0.153
     - ``u_idft.term_index_q[0]`` to ``u_idft.buffer_q[2][15]``
   * - Scheduler
     - +0.233
     - +0.144
     - ``u_input.g_bin[10].fill_q[5]`` to ``u_scheduler.level2_rounds_q[1]``
   * - Buffers and output
     - +0.383
     - +0.106
     - ``u_input.port_bin_q[1]`` to the write gate of input bank 2
   * - Ring
     - +1.977
     - +0.115
     - ``ring_rst_n`` to the ring reset synchronizer
   * - Resets
     - +0.402
     - +0.189
     - ``rst_n`` to ``u_core_reset``, against the 6.5 ns bound
   * - Outputs
     - +1.369
     - +0.188
     - ``u_output.out_data[31]`` to its port
   * - Crossings, ring to core and back
     - +5.235, +5.415
     -
     - the staged plan to ``command_capture_q``, the status hold to ``status_capture_q``

The worst read of each macro was +0.531 to +0.830 ns: input banks +0.726 to +0.830, coarse banks
+0.674 and +0.772, tap banks +0.531 to +0.787 ns, above the budget of about +0.44 ns. The plan
expected the engine, the IDFT, the scheduler and the input buffer to fail by 0.1 to 0.56 ns,
from the grade's slacks less the shorter period. At 6.666 ns synthesis and the flow's repairs
built those paths faster (the engine's product to pair sum keeps +0.111 ns, the IDFT +0.249 ns),
so no class needed an RTL change, the derivative has no timing define and its latency stays 46
cycles. The hold ends at +0.100 ns are those that the hold repair on the extracted routes serves.

The first tree
--------------

The clock check on the trial's global route::

   clock     corner  sinks insertion   skew registers     SRAM offset
   clk       fast     4571     0.856  0.184     0.125  0.100 to 0.117
   clk       slow     4571     2.051  0.461     0.325  0.236 to 0.268
   FAIL  u_engine.g_tap[3].u_ram (RM_IHPSG13_2P_256x32_c2_bm_bist) at slow: lead 0.245 ns outside 0.25 to 0.3 ns
   FAIL  u_engine.g_tap[4].u_ram (RM_IHPSG13_2P_256x32_c2_bm_bist) at slow: lead 0.236 ns outside 0.25 to 0.3 ns
   FAIL  u_engine.g_tap[4].u_ram at slow: SRAM clock pin transition 0.0507 ns over release 1.0's slowest, 0.0493 ns
   FAIL  u_engine.g_tap[5].u_ram (RM_IHPSG13_2P_256x32_c2_bm_bist) at slow: lead 0.238 ns outside 0.25 to 0.3 ns
   FAIL  u_input.g_bank[0].u_ram (RM_IHPSG13_2P_256x32_c2_bm_bist) at slow: lead 0.248 ns outside 0.25 to 0.3 ns
   56 passed, 5 failed

Against the budget of a register spread of at most 0.30 ns with every lead in 0.25 to 0.30 ns,
the first tree missed both: the spread was 0.325 ns and four leads lay under the window.

- **Spread.** The tree stage's trim stopped at 0.324 ns after two rounds, because it leaves
  units within 0.08 ns of their clock's mean alone. The earliest registers were tap bank 4's
  read captures and the latest the DAC registers in the output corner and the fills of bins 8
  and 56. The level's trim now takes units 0.05 ns off the mean, in up to six rounds.
- **Leads.** Routing took the leads 0.012 to 0.056 ns under the tree stage's estimate, against
  0.011 ns in the base, so the SRAM drivers now aim 0.018 ns above the window's middle.
- **Transition.** Tap bank 4's driver was a buf_1 two steps out, at 0.051 ns estimated. The
  tree and the routed trim now bound the SRAM pins at 0.049 ns.

With the trim at 0.05 ns the next global route gave a spread of 0.311 to 0.320 ns and leads of
0.259 to 0.313 ns. We left the remaining spread to the routed trim, which brought it to 0.279
ns in run 28. Global route ended with 7 gcell edges over capacity (4 on Metal2, 3 on Metal4),
the tightest at (1080, 202) um below the middle column, and detailed routing closed them with no
violation.

Not checked here
----------------

The trial's figures are the flow's own, on estimated parasitics. The clock-network power of the
tree is given in run 28's record from the sign-off's activity, and the sign-off's figures are in
that record too.
