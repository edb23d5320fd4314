Run 2: clock tree and routing to GDS
====================================

This run took the placed design of run 1 (``TAPS = 6``) through the clock tree, timing repair,
global and detailed routing, fill and the GDS merge, with the flow of commit c8a7369. Every
stage ran on 8 threads; the whole flow from the RTL to the GDS took 3 min 17 s.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
   * - synthesis
     - 12.2
   * - floorplan, scan, power grid
     - 1.5
   * - global placement, scan stitching
     - 13.4
   * - detailed placement with repair
     - 7.2
   * - clock tree
     - 9.3
   * - timing repair after the tree
     - 7.6
   * - global routing with repair and antennas
     - 7.6
   * - detailed routing
     - 102.2
   * - fill, views and extraction
     - 5.2
   * - GDS merge
     - about 30

Clock tree
----------

The tree builder run on the whole of ``clk`` from the placed design gave registers from
1.07 ns (the SRAMs) to 2.38 ns, a skew of 1.31 ns at the slow corner. We built our own trunk and
H-tree down to 16 leaf regions instead, and first let the tree builder cluster the sinks below
each tap (``clock_tree_synthesis -clk_nets``). That came to 3.32 ns of insertion and 1.99 ns of
skew: the builder gave each tap a tree of its own depth (one to five buffers), put the clock
gates at the bottom of those trees and then built deep trees behind the gates.

The leaves are now built by the flow itself, with the same number of buffers below every tap.
Three faults showed on the way, each in the arrivals of the clock check:

- A clock gate (``sg13g2_slgcp_1``) drove up to eight buffers over 300 um, and its registers
  came 0.5 to 1 ns late. Each gate now drives one strong buffer beside it.
- Buffers of a cluster that straddled a macro sat on its far side, 310 um from their
  registers. Clusters are now cut where the two halves span least, and a buffer stands at the
  sink nearest the cluster's centre.
- Legalization moved the buffers of registers in a channel out of the channel region, across
  the macro, to 300 um from their registers. The regions are now taken off after global
  placement (see routing below), which cured this and the same fault of the repair buffers.

Trees of equal depth still arrived up to 0.3 ns apart, by their spread and the gates, so a pass
delays the early trees by a buffer at their root, and another trims each SRAM to lead its
registers by 0.25 to 0.3 ns.

.. list-table::
   :header-rows: 1

   * - Slow corner, placement estimates
     - Insertion (ns)
     - Skew, all sinks (ns)
     - Skew, registers (ns)
   * - tree builder on the whole clock
     - 2.38
     - 1.31
     - not measured
   * - own H-tree, tree builder below the taps
     - 3.32
     - 1.99
     - 1.99
   * - own leaves, gates behind one buffer
     - 2.41
     - 1.28
     - 1.04
   * - leaf buffers kept beside their registers
     - 2.10
     - 0.86
     - 0.39
   * - trees balanced, SRAMs trimmed
     - 2.36
     - 0.56
     - 0.38

On the extracted routed block the slow corner reads 2.17 ns of insertion and 0.39 ns of skew
over every sink, SRAM pins included, and the fast corner 0.99 ns and 0.18 ns.

Timing repair and routing
-------------------------

After the tree the core reset missed recovery by 1.35 ns. Placement repair had driven the
synchronized reset to its 1,764 pins through a chain of about 50 buffers::

   Startpoint: u_core_reset.stage_q[1]$_DFF_PN0_ ...
   Endpoint: u_coarse.u_ram.write_enable_q$_DFF_PP0_ (recovery check against rising-edge clock clk)
   ... slack -1.345, it needs a period of 9.678 of clk

The repair stage now removes those buffers and drives the reset again from a strong buffer
beside the synchronizer's bypass mux through a tree of four levels, built like the clock's
leaves. Setup then met with +0.97 ns, and hold at both corners with the 0.1 ns margin.

The first global route overflowed by 23,500 tracks before its own rounds brought it within the
layers' real capacity, and repair on its routes left a setup miss of 0.34 ns and a slew of
3.18 ns on an SRAM input. The input's hold cells had been legalized out of the input channel,
below the bank, and its net ran round the bank's west end through the 10 um beside the die's
edge. With the channel regions taken off after global placement, the first global route came
within capacity on its own (49 gcell edges over the adjusted capacity, all with free tracks),
and setup after repair on the routes was +0.54 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Setup fast (ns)
     - Hold slow (ns)
     - Hold fast (ns)
   * - detailed placement (ideal clocks)
     - +0.842
     - not reported
     - not reported
     - not reported
   * - clock tree, before repair
     - +0.759
     - not reported
     - -0.526, the worse corner
     - -
   * - timing repair
     - +0.969
     - +3.547
     - +0.160
     - +0.100
   * - global routing with repair
     - +0.542
     - +3.574
     - +0.187
     - +0.100
   * - final, extracted
     - +0.979
     - +3.554
     - +0.098
     - +0.000

Up to the final stage the figures use the flow's wire estimates, with the RC scaled by 1.1 at the
slow corner and 0.9 at the fast one. Detailed routing ended with no violation and no antenna
violation in 102 s. The block has 36,484 standard cells without fill: 1,420 in the clock tree,
650 delay cells and 11 antenna diodes. They fill 52.5% of the core with the macros. Run 1 had
expected about 34,700 cells at this point. The hold cells came in under its 600, but the clock
tree, whose leaves have equal depth rather than a full fanout, took 1,420 buffers where run 1
allowed 630.

.. image:: r02_routed.png
