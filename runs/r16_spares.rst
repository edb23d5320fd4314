Run 16: the base with spare cells
=================================

Release 1.3 gives ``sfb`` spare cells for later metal-only changes and closes it again at every
target of release 1.1. Run 16 is that base, built from the RTL by the flow of commit 9428e9e and
judged by one whole sign-off run with ``--record``. It gave SIGNOFF PASS, 29 checks::

   PASS  bench        16 of 16 items passed, 39 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  coverage     3 of 3 items passed, 206 s
   PASS  mutants      2 of 2 items passed, 359 s
   PASS  power        4 of 4 items passed, 423 s
   PASS  ir           2 of 2 items passed, 890 s
   PASS  rtl          7 of 7 items passed, 917 s
   PASS  lvs          11 of 11 items passed, 1218 s
   PASS  drc          3 of 3 items passed, 3046 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=39.127 period_ns=8.333 setup_slack_ns=1.077 hold_slack_ns=0.067954 ...
   SIGNOFF PASS sfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC ran the kit's extra rules too. The project's checks passed on the same layout: the floorplan
and scan targets with the spare rules (197 of 197, placed and routed), the clock check (46 of 46),
scan shift through all eight chains, the four-state checks, the clock gate check, and the hand-off
views and their checks.

Spares
------

``flow/spares.tcl`` places 34 islands before global placement: 33 on the grid of 8 by 7 points
(23 points fall on a macro, a halo, a channel mouth or the ECO window) and one at the middle of the
ring's corner. They hold 410 spares and 136 tie cells, 1.2% of the 34,982 placed cells. The flops
joined the chains (596 or 597 flops in chains 0 to 6, 142 in chain 7) and their clock trees. The
islands are pictured in ``r16_spares.png``, the units in ``r16_units.png`` and the global-route
congestion in ``r16_congestion.png`` (Metal2 21.5%, Metal3 23.6%, Metal4 13.7%, Metal5 9.6% of the
free tracks).

.. image:: r16_spares.png
   :width: 100%

Three trials
------------

The first build with spares met every target but one: the clock trim left input bank 1's lead at
0.279 ns, under the check's floor of 0.30 ns. Its 512x32 ceiling of 0.325 ns had pulled the lead
down from 0.340 ns, as it had in the derivative, so the base took the derivative's ceiling of
0.345 ns.

The second trial showed the metal-only plan a base without ``u_input.bin_enabled``. Synthesis had
kept the net, but setup repair merged its driver with the inverter after it (``Rebuilt 98 cones
of logic``), and no net carried the value any more. The floorplan stage now keeps the drivers of the
five nets that the change taps. That moved the placement, and the clock trim left the coarse
buffer's lead at 0.300 ns (0.2996 ns), a resize that its estimate had put 0.006 ns higher. The
base's 512x32 floor of the trim rose from 0.305 to 0.310 ns. The derivative keeps 0.305 ns, since
its layout must stay as released.

The third trial is run 16. Its clock trim stopped after three rounds with every lead inside the
check's windows.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 9 (release 1.1)
     - Run 16
   * - Placed cells (at most 35,700)
     - 34,417
     - 34,982 (410 spares, 136 spare ties)
   * - Standard-cell area (um2)
     - 567,748
     - 576,771
   * - Wire length (um)
     - 2,071,969
     - 2,086,918
   * - Clock tree cells (207 gates each)
     - 840
     - 844
   * - Insertion and skew, ``clk``, slow, every sink (ns)
     - 2.073, 0.538
     - 2.077, 0.566
   * - SRAM leads, slow, 512x32 (ns)
     - 0.316 to 0.336
     - 0.319 to 0.353
   * - SRAM leads, slow, 256x32 (ns)
     - 0.264 to 0.276
     - 0.253 to 0.288
   * - Setup, slow, ``func`` (ns)
     - +1.076
     - +1.077
   * - Hold, fast, ``func`` and ``shift`` (ns)
     - +0.062
     - +0.068
   * - Hold, slow (ns)
     - +0.194
     - +0.191
   * - Power, typical, workload (mW)
     - 38.83
     - 39.13
   * - Clock network, registers, logic, SRAMs (mW)
     - 5.65, 13.68, 7.86, 11.65
     - 5.77, 14.01, 7.70, 11.65
   * - Delay cells (spares aside)
     - 623
     - 619 (600 on SRAM inputs)
   * - Static drop, ``VDD`` and ``VSS``
     - 0.06%, 0.07%
     - 0.06%, 0.05%

The 70 spare flops add 0.33 mW to the registers and 0.12 mW to the clock network, about what the
plan expected (0.35 mW). The skew keeps 34 ps to the limit, against 62 ps in run 9: the SRAMs lead
their registers by up to 0.353 ns and are the earliest sinks, while the registers alone spread by
0.381 ns. Modulator and DAC bus slacks in the hand-off check are +3.298 and +3.948 ns.

Not checked
-----------

- The density rules of DRC, which the sign-off command leaves out.
- The inside of the SRAMs in DRC and LVS, which are black boxes.
- 163 of 16,305 compare points of the RTL check rest on random cycles; the equivalence check
  proves the netlist.
- Two channels hold no island, the one between input banks 1 and 2 and the coarse channel, since
  their grid points lie within 10 um of a halo. The farthest cell is 482 um from an island.
