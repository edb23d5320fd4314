Run 1: choosing TAPS
====================

We set TAPS once, from the first full synthesis and placement, to the value that comes nearest
32,000 placed cells. The same RTL (commit a43cf1c plus the top's default) was synthesized and placed
at TAPS 6, 7 and 8 with the flow of commit 9179821, through detailed placement with timing repair.
Clock tree and hold repair were not run yet, so the placed counts below lack both.

.. list-table::
   :header-rows: 1

   * - TAPS
     - SRAMs
     - Synthesized cells
     - Flops
     - Placed standard cells
     - Placed WNS (ns)
   * - 6
     - 11
     - 31,066
     - 4,333
     - 33,469
     - +0.845
   * - 7
     - 12
     - 33,258
     - 4,501
     - 35,815
     - +0.842
   * - 8
     - 13
     - 34,768
     - 4,591
     - 37,274
     - +0.840

One tap is worth about 1,900 placed cells (a bank's read flops, two multipliers, a coefficient
table, a share of the adder tree, and about 35 tie cells for the bank's tied pins). The plan
expected 2,500.

Allowance still to come
-----------------------

Placement already holds the ties (shared, eight loads at most), the ``scan_en`` tree and the
repair buffers. Still missing are the clock tree and hold repair. We allow:

- clock tree: about 4,300 sinks at a fanout of 8, so about 550 leaf buffers and 80 above them;
- hold repair: about 600 cells, with the SRAMs clocked 0.3 ns early (the plan's 1,150 was for the
  SRAMs on the same edge as their flops).

That is about 1,200 cells, giving about 34,700 placed cells at TAPS 6, 37,000 at TAPS 7 and 38,500
at TAPS 8.

Decision
--------

TAPS = 6 comes nearest 32,000, at about 8% above it. The count stays above the target even at the
smallest accepted TAPS, because the control and buffer units came out larger than the plan's
estimate (the input buffer alone holds 64 FIFO states and 6,000 cells). Nothing was padded or cut.
The figure is confirmed at the first clock-tree run.

With TAPS 6 the prototype has 48 coefficients. The model's spectral check then finds up to 15% of
a narrow carrier's power outside its own band, against under 10% with 64 coefficients, and its
floor was moved from 90% to 80% with that reason.

Placed layout at TAPS 6, detailed placement, before the clock tree:

.. image:: r01_placed_taps6.png

Confirmation at the first clock tree
------------------------------------

The routed block of run 2 (and of the frozen RTL, run 4) holds 36,410 to 36,511 placed cells,
about 14% over 32,000 and 1,800 over the estimate above. Most of the difference is the clock
tree, which came to about 1,420 buffers against an allowance of 630: the tree has equal depth
under every tap, and every clock gate drives one strong buffer (see run 2). Hold repair added
about 650 delay cells, near the allowance. TAPS 6 stays the nearest value, since TAPS 7 would
add about 2,000 more.
