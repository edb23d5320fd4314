Run 13: closure of the eight-tap derivative
===========================================

Run 13 is ``sfb_t8`` built from the RTL by the flow of commit 254770f (``make DESIGN=sfb_t8
signoff-level SIGNOFF_FLAGS=--record``) on the outline frozen in run 12, with release 1.1's
scan, clock tree, clock trim, hold repair and fill, and judged by one whole sign-off run with
``--record``.

The run passed every check but DRC::

   PASS  bench        16 of 16 items passed, 34 s
   PASS  slack        36 of 36 items passed, 208 s
   PASS  coverage     6 of 6 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  mutants      2 of 2 items passed, 297 s
   PASS  clocks       16 of 16 items passed, 307 s
   PASS  power        4 of 4 items passed, 423 s
   PASS  ir           2 of 2 items passed, 938 s
   PASS  lvs          11 of 11 items passed, 1273 s
   FAIL  drc          3 of 4 items passed, 3092 s
           fail rule/NW.b: 42 of '5.1.NW.b : Min. NWell space or notch (same net) ... is 0.62 um'
           at (2868.00, 672.22) in woad_sfb, (2868.00, 681.02) in woad_sfb, ... and 39 more
   PASS  goals        7 of 7 items passed, 0 s
   figures: ... synth_cells=33808 die_area_um2=4.2578e+06 power_mw=45.143 setup_slack_ns=1.1001 hold_slack_ns=0.068887 ...
   SIGNOFF FAIL sfb_t8 (not signed off): 28 passed; failed: drc

Setup is +1.100 ns at the slow corner (``u_input.g_bank[2]`` read data to its capture flop),
hold +0.069 ns at the fast corner in both modes (``in_data[15]`` to its port flop) and +0.180 ns
at the slow corner, and the static drop 0.081% on ``VDD`` and 0.078% on ``VSS``.

The 42 notches lay in the rows of the T6 and T7 channel where they cross the ECO window's north
line. The floorplan gives each channel mouth a partial blockage 20 um deep, and cuts any blockage
that reaches the window back to the window's west line, so the east mouth of this channel, which
straddles the line, kept a sliver 0.32 um wide from x = 2867.84 um. The fill left the two sites
under it empty in every row, and the NWell of the cells on both sides stopped 0.96 um apart,
which the rule treats as a notch. The base's channel mouth straddles its window's line too, but
its sliver is 0.08 um wide and empties one site, which the rule allows. The final stage now drops
blockages narrower than a site before the fill, in the derivative only, so that the base stays as
released (commit c3495df). The routed block is otherwise the same: the rebuild gives the same
clock figures and timing, and the rows now carry fill across x = 2868 um. The repaired layout's
DRC was judged by a DRC run of its own with the kit's extra rules and by the release run.

The DRC run of the repaired layout, with the kit's extra rules::

   signoff run signoff/sfb_t8.toml --only drc --out build/signoff-sfb_t8-drc
   PASS  drc          3 of 3 items passed, 2801 s
           note: black boxes, not checked inside: RM_IHPSG13_2P_256x32_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked

The whole verdict of the repaired layout is the release run's (run 15).

The project's checks passed on the same layout: the floorplan and scan targets with the macro
columns at eight taps (191 of 191, placed and routed), the clock check (52 of 52), the scan shift
through all eight chains and its failing case, the four-state checks of the RTL and the netlist
and their failing case, the clock gate check at eight taps, the level check's failing case, the
hand-off views at a one-instance top (``HANDOFF PASS: 0 faults``) and the timing models against
the block (``TIMING MODEL PASS: 540 figures compared, 0 faults``).

Clock skew
----------

Only the skew over every sink needed closure work. The first build with release 1.1's settings
read 0.692 ns at the slow corner, over the limit of 0.6 ns, and input bank 3 led by 0.295 ns,
under its floor of 0.30 ns. The latest sinks were the read capture registers of tap banks 3, 4, 5
and 7 (2.15 to 2.24 ns, 24 registers each behind their bank's capture gate), and the earliest
were the clock pins of input banks 2 and 3 (1.54 to 1.55 ns).

At the tree stage these four capture groups already arrived 0.18 to 0.30 ns after their clock's
mean. A capture gate hangs on a leaf net, drives three buffers beside it, and takes 0.30 ns from
its clock pin to its output at slow, against 0.20 to 0.25 ns for a buffer stage. The trim moves a
late gate up one level, but only onto the net above its own, and the SRAMs' drivers had filled
those nets (``clk_leaf_3_3_4_1_net`` held eight loads: two SRAM drivers, four gates, a leaf buffer
and the capture gate of tap 6).

.. list-table::
   :header-rows: 1

   * - Attempt
     - Tree stage, register spread at slow
     - Routed skew at slow, every sink
     - Leads
   * - Release 1.1's settings
     - 0.534 ns
     - 0.692 ns
     - input bank 3 at 0.295 ns
   * - A late unit may take the nearest net beside the full one
     - 0.532 ns
     - 0.695 ns
     - all in their windows
   * - The same tree, the clock trim trying the 100 latest and earliest sinks
     - 0.532 ns
     - 0.592 ns
     - all in their windows
   * - A late unit tries the net above, the nets beside it and the net above them, each timed
     - 0.388 ns
     - 0.568 ns
     - input bank 3 at 0.294 ns
   * - The same, with the clock trim's 512x32 ceiling at 0.345 ns (run 13)
     - 0.388 ns
     - 0.582 ns
     - all in their windows

The nearest net beside the full one was often fed by a smaller buffer, so the second attempt
gained nothing. Timing each candidate took the capture gate of tap 3 onto the tap's own net
(+0.297 to -0.107 ns off the mean), and those of taps 4, 6 and 7 one level up, the last two onto
the net beside a full one.
After routing, the clock trim tried the cells above only the eight latest sinks, all in tap 3's
capture group, so no resize could lower the latest end, which four groups shared. With the cells
above the 100 latest and earliest sinks it shrank the buffers beside the capture gates, which
lightens the gates' loads, and took the skew from 0.613 to 0.568 ns. It reached the last 13 ps by
taking input bank 3's lead from 0.339 to 0.294 ns, since its 512x32 window had a ceiling of
0.325 ns that the clock check does not have. With the ceiling at 0.345 ns that lead stays, and
the trim stops at 0.582 ns with every lead inside its window. These settings are the derivative's
alone (``flow/sfb_t8.tcl``), and the base's layouts did not change.

Clock figures of the routed block:

.. code-block:: text

   clock     corner  sinks insertion   skew registers     SRAM offset
   clk       fast     4394     0.999  0.268     0.214  0.098 to 0.139
   clk       slow     4394     2.232  0.582     0.378  0.254 to 0.345
   ring_clk  fast      140     0.317  0.026     0.026               -
   ring_clk  slow      140     0.786  0.078     0.078               -

.. list-table::
   :header-rows: 1

   * - SRAM
     - Lead at slow (ns)
     - Pin transition (ns)
     - Driver
   * - ``u_input.g_bank[0..3]``
     - 0.314, 0.321, 0.319, 0.345
     - 0.0444, 0.0448, 0.0400, 0.0401
     - ``buf_8``, ``buf_16``, ``buf_16``, ``buf_16``
   * - ``u_coarse``
     - 0.329
     - 0.0469
     - ``buf_16``
   * - ``u_engine.g_tap[0..3]``
     - 0.261, 0.276, 0.267, 0.254
     - 0.0431, 0.0465, 0.0454, 0.0475
     - ``buf_16`` each
   * - ``u_engine.g_tap[4..7]``
     - 0.271, 0.275, 0.285, 0.269
     - 0.0391, 0.0396, 0.0395, 0.0448
     - ``buf_16``, ``buf_16``, ``buf_16``, ``buf_8``

Five pins are 0.7 to 3.2 ps slower than their own release 1.0 figure (the coarse buffer, tap
banks 1 to 3 and input bank 0), and none is slower than release 1.0's slowest, 0.0493 ns.

Tree cells by master: 215 ``sg13g2_slgcp_1`` gates, 67 ``buf_16``, 125 ``buf_8``, 106 ``buf_4``,
338 ``buf_2`` and 30 ``buf_1``, 881 in all (840 in ``sfb``).

Power, cells and delay cells
----------------------------

.. code-block:: text

   part              cells   internal  switching    leakage      total   share
                                mW         mW         mW         mW       %
   clock network       881      2.893      3.279      0.000      6.172    13.7
   registers          4508     13.308      1.634      0.003     14.945    33.1
   combinational     33239      2.995      6.221      0.004      9.220    20.4
   SRAMs                13     14.734      0.069      0.003     14.806    32.8
   sum               38641     33.930     11.202      0.011     45.143   100.0

The plan estimated 43.5 mW: release 1.1's 38.8 mW, 1.1 mW for each added SRAM and 1.3 mW for
each added tap's registers, multipliers and tree. The SRAMs came out 3.2 mW over release 1.1's,
against 2.2 mW estimated, and the rest 3.1 mW over, against 2.6 mW.

The hold repair placed 723 delay cells: 711 on SRAM inputs (496 on ``A_DIN``, 108 on ``A_ADDR``,
99 on ``B_ADDR``), 8 on the modulator bus, 1 on a scan input and 3 on scan paths.

Beside release 1.1
------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sfb`` (run 9)
     - ``sfb_t8`` (run 13)
   * - SRAMs, multipliers
     - 11, 12
     - 13, 16
   * - Die
     - 2751.84 x 1375.92 um
     - 2918.16 x 1459.08 um
   * - Placed standard cells
     - 34,417
     - 38,643
   * - Flops, clock gates
     - 4,248, 207
     - 4,508, 215
   * - Power
     - 38.8 mW
     - 45.1 mW
   * - Setup, slow, ``func``
     - +1.076 ns
     - +1.100 ns
   * - Hold, fast
     - +0.062 ns
     - +0.069 ns
   * - Insertion, skew, slow
     - 2.073 ns, 0.538 ns
     - 2.232 ns, 0.582 ns
   * - Tree cells
     - 840
     - 881
   * - Delay cells
     - 623
     - 723
   * - Static drop, ``VDD`` and ``VSS``
     - 0.06%, 0.07%
     - 0.081%, 0.078%

.. image:: r13_units.png
   :width: 100%

.. image:: r13_congestion.png
   :width: 100%

The global route run again on the routed placement reads 21.2% of Metal2, 22.9% of Metal3, 13.6%
of Metal4 and 9.5% of Metal5, with 897 gcells above 90% and two above 100%, the tightest 133% at
(2008.8, 957.6) um in the final-adder channel, where the four partial sums meet. Detailed
routing finished with no violation.

What was not checked
--------------------

- The clock gate check is the RTL's on the derivative's workload. No gate-level run counts gate
  pulses.
- The skew keeps 18 ps to the limit. A change of the tree, the placement or the trim's settings
  must be judged by the routed check again.
- The kit's density rules were not run. The SRAMs are black boxes in DRC and LVS.
