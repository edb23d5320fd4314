Run 23: the speed grade signed off
==================================

Run 23 is ``sfb_135`` built from the RTL by the flow of commit 5f7cf86, whose final DEF and GDS
the later commits up to the release build byte for byte, judged by one whole sign-off run with
``--record`` (``make DESIGN=sfb_135 signoff-level SIGNOFF_FLAGS=--record``). It gave SIGNOFF
PASS, 29 checks::

   PASS  bench        16 of 16 items passed, 45 s
   PASS  crossings    11 of 11 items passed, 108 s
   PASS  electrical   19 of 19 items passed, 175 s
   PASS  slack        36 of 36 items passed, 181 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 213 s
   PASS  sdc          23 of 23 items passed, 271 s
   PASS  power        4 of 4 items passed, 413 s
   PASS  mutants      2 of 2 items passed, 531 s
   PASS  ir           2 of 2 items passed, 758 s
   PASS  lvs          11 of 11 items passed, 1120 s
   PASS  drc          3 of 3 items passed, 2781 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... power_mw=43.299 period_ns=7.407 setup_slack_ns=0.13713 hold_slack_ns=0.06959 ... max_delays_ns=7 ...
   SIGNOFF PASS sfb_135: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

DRC ran the kit's extra rules (862 rules, no violation). Before the command, the same make target
ran the project's checks on the same layout, and each passed: the floorplan and scan check with
the spare and channel rules (198 of 198, placed and routed), the clock check (46 of 46), scan
shift through all eight chains and its failing case, the four-state checks and their failing
case, the clock gate check, the level check's failing case, the hand-off views and their checks,
and the abstract check against ``sfb`` (``ABSTRACT PASS: 97 pins, outline 2751.84 x 1375.92 um``)
with its failing case on a moved pin.

Against the targets
-------------------

.. list-table::
   :header-rows: 1

   * - Target
     - ``sfb``, run 16
     - ``sfb_135``, run 23
   * - Core clock
     - 8.333 ns
     - 7.407 ns
   * - Setup, slow, ``func``
     - +1.077 ns
     - +0.137 ns (input bank 2's read, ``B_DOUT[17]``)
   * - Hold, fast, ``func`` and ``shift``
     - +0.068 ns
     - +0.070 ns
   * - Insertion, skew, ``clk``, slow, every sink
     - 2.077, 0.566 ns
     - 2.041, 0.498 ns
   * - SRAM leads, slow
     - 512x32 0.319 to 0.353 ns, 256x32 0.253 to 0.288 ns
     - 512x32 0.319 to 0.365 ns, 256x32 0.257 to 0.285 ns
   * - Longest ``set_max_delay``
     - 8.0 ns
     - 7.0 ns
   * - Modulator inputs, DAC outputs (hand-off top, slow)
     - +3.298, +3.948 ns
     - +2.343, +2.766 ns
   * - Power, typical, workload
     - 39.1 mW
     - 43.3 mW (limit 56)
   * - Placed standard cells
     - 34,982 with 410 spares
     - 36,318 with 434 spares (limit 37,000)
   * - Cell area, utilization
     - 576,771 um2, 51.6%
     - 586,483 um2, 51.9%
   * - Clock tree cells
     - 844 (207 gates)
     - 848 (207 gates)
   * - Delay cells
     - 619
     - 599, 585 of them on SRAM inputs
   * - Static drop, ``VDD`` and ``VSS``
     - 0.06%, 0.05%
     - 0.11%, 0.05%
   * - Latency, cycles per composite sample
     - 46, 2.0
     - 46, 2.0
   * - Coverage, lines and branches
     - 99.7%, 98.9%
     - 99.7%, 98.9%
   * - Mutants, all and control
     - 29 of 30, 18 of 20 with the twelve runs
     - 30 of 30, 19 of 20 with the extra benches; 29 of 30, 18 of 20 with the twelve runs

The power split (``make DESIGN=sfb_135 power-split``) is 6.48 mW clock network, 15.45 mW
registers, 8.89 mW logic and 12.48 mW SRAMs. Against the base's 5.77, 14.01, 7.70 and 11.65 mW at
120 MHz, each part grows by about the ratio of the clocks (1.125), and logic by 15%, from the
cells that synthesis and repair add for the shorter period. The plan expected about 44.0 mW.

The worst setup path is the 512x32 read that the plan names as the grade's limit, in the
sign-off's report at the slow corner::

   1.5141 ^ u_input.g_bank[2].u_ram.g_512.u_macro/B_CLK
   8.4243 ^ u_input.g_bank[2].u_ram.g_512.u_macro/B_DOUT[17]      6.9102 ns access
   8.4245 ^ u_input.g_bank[2].u_ram.read_data[17]$_DFF_P_/D
   7.4070   clock clk (rise edge)
   9.0306 ^ u_input.g_bank[2].u_ram.read_data[17]$_DFF_P_/CLK
  -0.2500   clock uncertainty
   0.1040   clock reconvergence pessimism
  -0.3230   library setup time
   0.1371   slack (MET)

Input bank 2's lead is 0.319 ns, and sign-off gives that read +0.137 ns, where the plan expected
about +0.13 ns at the 0.30 ns floor and +0.18 ns at 0.35 ns. The other classes keep more: the
engine +0.25 ns and the IDFT +0.18 ns at global route (run 22).

The islands are pictured in ``r23_135_spares.png``, the units in ``r23_135_units.png`` and the
global-route congestion in ``r23_135_congestion.png`` (Metal2 22.3%, Metal3 22.7%, Metal4 15.3%,
Metal5 8.9% of the free tracks; 36 of 72,962 gcells above 100%, the tightest 200% in the IDFT
channel at 943, 554 um, against 3 in run 9). Detailed routing closed them with no violation.

.. image:: r23_135_spares.png
   :width: 100%

Not checked
-----------

Density DRC was not run, the SRAMs are black boxes in DRC and LVS, and the command's RTL check
rests on random cycles for 163 of 16,305 compare points, which the equivalence check proves in
full. These are the command's own notes. The 512x32 leads of input banks 2 and 3 (0.319 and 0.326
ns) stay under the clock trim's aim of 0.33 ns, above the 0.30 ns floor.
