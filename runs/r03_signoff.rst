Run 3: first sign-off of the routed block
=========================================

The routed block of run 2 went through the sign-off command group by group, each group with
``--only`` into a folder of its own. Its faults were mended in the flow and the constraints,
and the mended block, from commit 966c027, went through the groups again.

First pass
----------

Three faults showed on the block of run 2.

Ports without a buffer (``electrical``)::

   fail port_buffers: 47 ports meet logic with no buffer or pad between: in_bin[1], in_bin[2],
   in_bin[3], out_data[0], out_data[10] and 42 more

Global placement now buffers every input and output port before the first repair. The scan
ports only meet their chains at stitching, after that, and nine of them still failed, so the
stitch stage now puts a buffer beside each scan pin too.

Reset recovery in the shift mode (``slack``)::

   fail recovery/shift/slow_1p08V_125C: -9.6815 ns (at least 0), rst_n to
   u_engine.g_tap[1].u_ram.read_enable_q$_DFF_PP0_/RESET_B; 1764 of 1764 endpoints miss

With ``scan_mode`` high the reset synchronizers are bypassed, and the shift mode timed
``rst_n`` to every reset pin against its 8 ns bound, with 10 ns of input delay alone. The tester
holds both resets released while it shifts, since a reset would clear the chains, and the shift
mode's constraints now say so by case analysis.

A crossing that does not exist (``crossings``)::

   scheme = "?"; from = ["u_ring.shift_q[24]"]; to = ["u_coarse.u_ram.g_512.u_macro.B_BM",
   "u_coarse.u_ram.g_512.u_macro.B_DIN", "u_input.g_bank[*].u_ram.g_512.u_macro.B_BM", ...]

``u_ring.shift_q[24]`` ends chain 7 and drives ``scan_out[7]``. The port's old tie net, which
still fed tied SRAM pins, kept the name ``scan_out[7]`` after stitching, and the netlist written
from the DEF read it as the port, which joined the chain's end to those pins. The stitch stage
now renames such a net. The other crossings were listed as the sign-off drafted them, each with
its scheme and reason.

.. list-table::
   :header-rows: 1

   * - Figure
     - First pass
     - Second pass
   * - setup slack, func, slow (ns)
     - +0.963
     - +0.940
   * - hold slack, func, fast (ns)
     - +0.002
     - +0.054
   * - shift recovery, slow (ns)
     - -9.682
     - not timed (resets held)
   * - ports without a buffer
     - 47
     - 0
   * - unlisted crossings
     - 94
     - 0

Second pass
-----------

.. list-table::
   :header-rows: 1

   * - Group
     - Verdict
     - Figures and notes
   * - timing
     - 8 of 8 checks pass
     - setup +0.940 ns (func, slow), hold +0.054 ns (func, fast); shift setup +6.79 ns, hold
       +0.054 ns; mean ``clk`` arrival at the registers 1.96 ns (slow)
   * - layout
     - 7 of 7 checks pass
     - 36,511 placed cells, 52.5% utilization, 2.10 m of wire, no router violation; 64.4 mW
       at the typical corner on the workload; static drop 2.1 mV (0.17%)
   * - logic
     - 5 pass, ``frozen`` not applicable
     - ``crossings`` passed once the shift-mode entry for the resets, which matched nothing,
       was taken out; ``rtl`` rests on random cycles for 163 of 16,560 points
   * - decks
     - 2 of 2 checks pass
     - DRC with the main and the extra rules finds nothing (48 min), density not checked; LVS
       passes (17 min); the SRAMs are the kit's black boxes in both
   * - function, project
     - 8 pass; ``rebuilt``, ``levels``, ``faults`` and ``record`` not applicable
     - all twelve bench runs pass on the RTL and, from four starts each, on both netlists;
       coverage and mutants within their bars, one control mutant surviving
       (``u_ring.core_command_acknowledge_q`` never reset); 46 cycles of latency and 2.0
       cycles per output; ``lock`` passes

The figures of ``goals`` come from the bench, so ``project`` was run together with
``function``. ``crossings`` was run once more alone after its configuration was mended, and
passed. ``runs/signoff.csv`` was written with ``--record`` from the runs of timing and layout
and of function and project, so ``record`` compared nothing this time.

Every check that ran passed, so the pending list is empty. One whole ``signoff run`` without
``--only``, which alone gives the verdict SIGNOFF PASS, was not run here.
