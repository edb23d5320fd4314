Run 6: hold margin at the fast corner
=====================================

Run 4 signed the base revision off with +0.021 ns of hold at the fast corner, while the flow's
own report of the same layout read +0.051 ns. We looked for the cause of the 30 ps, added a hold
repair after detailed routing that works on parasitics extracted as sign-off extracts them, and
rebuilt the block from the RTL (commit 23de22a). One whole sign-off run with ``--record`` judged
the result: SIGNOFF PASS, 30 checks, with hold +0.063 ns at the fast corner in both modes.

Worst hold paths before
-----------------------

The 20 worst hold ends of run 4 at the fast corner, by class, were the same in ``func`` and
``shift``, because the shift paths are timed in both modes:

.. list-table::
   :header-rows: 1

   * - Class
     - Ends among the worst 20
     - Worst (ns)
   * - SRAM inputs
     - 3
     - +0.021 (``B_ADDR[3]`` of IB2)
   * - Ports (modulator bus)
     - 11
     - +0.063 (``in_superframe``)
   * - Scan paths (``SCD`` pins, from flops or ``scan_in``)
     - 6
     - +0.069 (``u_output.delay_q[1][6]``)
   * - Crossings, register to register
     - 0
     - below the 20th end (+0.081)

The worst five in ``func``::

   0.0205  u_input.g_bank[2].u_ram.g_512.u_macro/B_ADDR[3]  <- u_input.g_bank[2].u_ram.read_address_q[3]/Q
   0.0626  u_input.port_superframe_q/D                      <- in_superframe
   0.0627  u_input.port_data_q[21]/D                        <- in_data[21]
   0.0645  u_input.port_bin_q[4]/D                          <- in_bin[4]
   0.0691  u_output.delay_q[1][6]/SCD                       <- u_engine.result_branch[0]/Q

and in ``shift``, the same ends within 11 fs::

   0.0205  u_input.g_bank[2].u_ram.g_512.u_macro/B_ADDR[3]  <- u_input.g_bank[2].u_ram.read_address_q[3]/Q
   0.0626  u_input.port_superframe_q/D                      <- in_superframe
   0.0627  u_input.port_data_q[21]/D                        <- in_data[21]
   0.0645  u_input.port_bin_q[4]/D                          <- in_bin[4]
   0.0691  u_output.delay_q[1][6]/SCD                       <- u_engine.result_branch[0]/Q

Only the SRAM address was below the 0.05 ns that we want to keep.

Why the two extractions disagree
--------------------------------

We timed the routed block of run 4 at the fast corner in one session a corner, once with the
sign-off's SPEF and once with the flow's, and compared the SPEFs net by net.

- Corner scale. Sign-off extracts once with the kit's rules and scales the capacitance by 1.12
  for the slow corner and 0.88 for the fast one (its note: "IHP_rcx_patterns.rules is nominal
  only"). The flow's final stage gave both corners the unscaled extraction. Scaling the flow's
  SPEF by 0.88 moved ``B_ADDR[3]`` from +0.051 to +0.033 ns, 18 of the 31 ps.
- Resistance of the clock trunk. With the scale the same, the flow still read up to 15 ps more
  hold than sign-off (``B_MEN`` of CB +15.2 ps, ``B_ADDR[3]`` of IB2 +12.3 ps, 6 ends above
  10 ps among the 381 ends below 0.3 ns). The difference lies in the clock: sign-off's extraction
  gives the 29 double-width trunk and H-tree nets 20 to 44% more resistance (``clk_h1_0_net``
  426 against 613 ohm), so the branch of an SRAM's clock arrives later against its registers
  than the flow reads. The two extractions treat the wires of the non-default rule differently.
  Other nets agree within a few percent in resistance.
- Coupling and vias. The flow's extraction for timing grounds the coupling capacitance, and
  sign-off keeps it, but timing without crosstalk grounds it too: the flow's SPEF with and
  without coupling gave the same slack on every one of the 600 worst ends. Both read the same
  via resistances (22 ohm for contacts, 20 ohm for Via1 to Via4, 4 and 2.2 ohm for TopVia1 and
  TopVia2), from the technology LEF.

Fix
---

- Every stage after detailed routing reads the extraction as sign-off does: one SPEF with the
  kit's rules, and a copy for each corner with the capacitance scaled by 1.12, 1.0 or 0.88. The
  hand-off carries the three copies.
- A new stage after detailed routing repairs hold on those parasitics, at both corners, with the
  scan enable free. Its margin is 0.07 ns: the 0.05 ns target plus the 15 ps by which the flow
  still reads optimistic, rounded up. It repairs only the ends below that margin. Without that
  restriction the repair padded 294 ends that already met the margin, with 320 buffers, for the
  one end that did not. Cells placed before stay locked, and only the two nets of the new cell
  were routed again, with no violation left.
- One delay cell was added (``sg13g2_dlygate4sd1_1`` before ``B_ADDR[3]`` of IB2). Nothing
  else changed: 36,411 placed cells against 36,410.

Later, commits 0db4efc and 6e9df8a kept the layout scripts to OpenROAD's options: the repair's
router-specific option moved into a hook file under ``tools/``, and the placer's seed option,
which gave the default of 1, was dropped. A rebuild from the RTL with them wrote a final DEF and
netlist byte for byte equal to run 6's.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 6
   * - Hold, fast, ``func`` (ns)
     - +0.021
     - +0.063
   * - Hold, fast, ``shift`` (ns)
     - +0.021
     - +0.063
   * - Hold, slow, ``func`` and ``shift`` (ns)
     - +0.160
     - +0.160
   * - ``B_ADDR[3]`` of IB2, fast (ns)
     - +0.021
     - +0.102
   * - Setup, slow, ``func`` (ns)
     - +0.919
     - +0.919
   * - Hold, fast, the flow's own report (ns)
     - +0.051
     - +0.071
   * - Placed cells
     - 36,410
     - 36,411
   * - Delay cells (``sg13g2_dlygate*``)
     - 645
     - 646

The flow now reads 8 ps more hold than sign-off, within the 15 ps that its margin allows. The
worst hold ends are now the ports of the modulator bus (+0.063 ns at ``in_superframe``), with
12 ports, 6 scan paths and 2 SRAM inputs among the 20 worst in each mode.

Worst setup paths
-----------------

The five worst setup ends in ``func`` at the slow corner are all reads of the coarse buffer's
SRAM (CB) into its read register. Times are in ns; the launch and capture clocks are the
arrivals at the SRAM's ``B_CLK`` and at the register's clock pin, and the last column holds the
setup time, 250 ps of uncertainty and the common path pessimism credit.

.. list-table::
   :header-rows: 1

   * - End
     - Slack
     - Launch clock
     - SRAM clock to output
     - Wire
     - Capture clock
     - Setup and uncertainty
   * - ``u_coarse.u_ram.read_data[1]``
     - +0.919
     - 1.855
     - 6.908
     - 0.000
     - 1.887
     - 0.538
   * - ``u_coarse.u_ram.read_data[0]``
     - +0.920
     - 1.855
     - 6.908
     - 0.000
     - 1.887
     - 0.537
   * - ``u_coarse.u_ram.read_data[2]``
     - +0.931
     - 1.855
     - 6.907
     - 0.000
     - 1.898
     - 0.537
   * - ``u_coarse.u_ram.read_data[3]``
     - +0.931
     - 1.855
     - 6.907
     - 0.000
     - 1.898
     - 0.538
   * - ``u_coarse.u_ram.read_data[4]``
     - +0.933
     - 1.855
     - 6.907
     - 0.000
     - 1.901
     - 0.538

The read register stands beside the SRAM's pins, so the SRAM's own 6.9 ns from clock to
output is the whole path. The worst path of each class:

.. list-table::
   :header-rows: 1

   * - Class
     - Start
     - End
     - Slack (ns)
     - Main delays (ns)
   * - SRAM read
     - CB ``B_DOUT[1]``
     - ``u_coarse.u_ram.read_data[1]``
     - +0.919
     - SRAM clock to output 6.908, launch clock 1.855, capture clock 1.887
   * - Register to register
     - ``u_engine.g_tap[0].take_old_q``
     - ``u_engine.g_pair[0].sum_i_q[25]``
     - +1.048
     - clock to Q 0.213, logic 7.122, wire 0.060, launch clock 1.287 (behind a clock gate),
       capture clock 1.868
   * - Recovery
     - ``u_core_reset.stage_q[1]``
     - ``u_coarse.write_pointer_q[1][2]`` ``RESET_B``
     - +1.809
     - clock to Q 0.341, reset mux and tree 5.365, wire 0.064
   * - Inputs (modulator bus)
     - ``in_data[5]``
     - ``u_input.port_data_q[5]``
     - +3.597
     - reference clock 2.059 plus 3.3 budget, port delay cell 0.674
   * - Inputs (scan, in ``func``)
     - ``scan_in[5]``
     - ``u_input.fifo_data[0]`` ``SCD``
     - +2.861
     - reference clock 2.059 plus 3.3 budget, port buffer, one more buffer and wire 1.240
   * - Outputs (DAC bus)
     - ``u_output.out_data[29]``
     - ``out_data[29]``
     - +3.753
     - launch clock 2.128, clock to Q 0.601, two buffers and wire 0.660, budget 3.0
   * - Outputs (scan, in ``func``)
     - ``u_idft.branch_depth[2]``
     - ``scan_out[5]``
     - +2.730
     - launch clock 2.112, clock to Q 0.770, buffers and wire 1.529, budget 3.0
   * - Crossings (``ring_clk`` to ``clk``)
     - ``u_ring.staged_enabled_low_q[22]``
     - ``u_ring.command_capture_q[22]``
     - +6.772
     - clock to Q 0.716, wire 0.017, against the 8.0 ns bound
   * - Reset bound
     - ``rst_n``
     - the bypass mux of ``u_core_reset``
     - +2.319
     - input 5.359, buffers 0.322, against the 8.0 ns bound

These come from a session on the sign-off's layout and slow-corner SPEF with the functional
constraints, with the same timer that sign-off runs. The sign-off report itself gives full
paths only for the five worst ends of each clock group.

Pictures and power
------------------

``make pictures`` draws the routed block with its cells coloured by unit (`r06_units.png
<r06_units.png>`_) and the demand over capacity of a global route run again on it, per 7.2 um
cell (`r06_congestion.png <r06_congestion.png>`_). The congestion lies in the scheduler and
input buffer below IB3 and along the channel between the tap columns: 24 cells above 100%, the
worst at 200% on Metal2 (two tracks, four wires) at (994, 266) um. Every layer's demand is below a
quarter of its free tracks (Metal2 21.5%, Metal3 23.0%, Metal4 14.6%, Metal5 9.7%).

The sign-off's power run on the workload, at the typical corner, split by ``make power-split``:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Internal (mW)
     - Switching (mW)
     - Leakage (mW)
     - Total (mW)
     - Share
   * - Clock network (tree buffers and clock gates)
     - 1,433
     - 15.365
     - 6.584
     - 0.001
     - 21.951
     - 34.2%
   * - Registers (clock pins included)
     - 4,333
     - 20.334
     - 1.571
     - 0.003
     - 21.908
     - 34.2%
   * - Combinational logic
     - 30,634
     - 2.678
     - 5.341
     - 0.004
     - 8.024
     - 12.5%
   * - SRAMs
     - 11
     - 12.201
     - 0.054
     - 0.003
     - 12.258
     - 19.1%
   * - Total
     - 36,411
     - 50.578
     - 13.552
     - 0.011
     - 64.140
     - 100%

The clock reaches every register on every cycle but for the 17 gated groups, so the clock
network and the registers' clock pins take two thirds of the power.

Sign-off
--------

``make signoff-base SIGNOFF_FLAGS=--record`` at commit 23de22a ran the project's checks on the
rebuilt layout (floorplan and scan targets with 179 items, the clock check with 12, both tests of
the checks, scan shift through the eight chains and the four-state checks) and then one whole
sign-off run, which wrote the figures into ``runs/signoff.csv``::

   PASS  slack        36 of 36 items passed, 191 s
   PASS  ir           2 of 2 items passed, 882 s
   PASS  drc          3 of 3 items passed, 2716 s
           note: density was not checked
   PASS  goals        4 of 4 items passed, 0 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=6.064e+05 wire_length_um=2.1102e+06 power_mw=64.14 period_ns=8.333
            setup_slack_ns=0.91918 hold_slack_ns=0.062625 ...
   SIGNOFF PASS sfb: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The drop on the 200 um feed grid is 1.29 mV (0.11%) on ``VDD`` and 0.95 mV (0.08%) on ``VSS``,
as in run 4. The goals include the frozen outline (3,786,312 um2 against 3,785,000 to
3,787,000).

Not checked here: the hand-off views were written and checked on this layout separately (see
the integration notes), and the ECO revision on this base is run 7.
