Run 34: level two's start with several nodes, every level laid out again
========================================================================

With two or more active nodes, level two waited until each node had started a second round. At
the carriers' rate that is one round period of 128 cycles, so a plan of nodes 6 and 7 whose rounds
never meet gave its first composite sample 160 cycles after the last sample of node 7's first
round, against the 52 cycles of the requirements. This run changes the start rule, adds the cases
that hold it, lays out every level again on the new RTL and signs off all ten revisions.

Start rule
----------

The wait for a second round stood in for the queue that the nodes' next rounds meet when they
come together, one level-one slot in 16 cycles, and it made every plan with several nodes pay a
whole period. In its place:

- While level two is stopped, each node's first round books a level-one slot at the running
  pitch, at its claim or 16 cycles after the booking before it, whichever is later. Level two's
  start condition holds no earlier than 20 cycles after the last booked slot (``BOOKED_START``).
  A node that arrives alone writes its first coarse sample 21 cycles after its claim, so its
  booking delays nothing, and the latency case still gives 49 cycles. The last of k first rounds
  claimed back to back starts level two 8 x (k - 1) cycles later, which leaves it the lead of a
  node that came alone.
- With an active node, a wide bin must hold two samples, not one, because node rounds ahead of
  its next sample on the bus hold that sample up.

The old-plan test at a strobe takes the same rules. The cost is one 8-bit counter and its
compare.

Cases
-----

Four new scheduler cases run on the locked testbench (``make sched-bench``, and as extra benches
of every sign-off configuration). The columns are the scheduler of commit ea1967b and two copies
of the new RTL with one rule taken out each:

.. list-table::
   :header-rows: 1

   * - Case
     - ea1967b
     - No bookings
     - One wide sample enough
     - This RTL
   * - ``latency_nodes`` (as a latency test)
     - 160 cycles, failed
     - 49 cycles
     - 49 cycles
     - 49 cycles
   * - ``start_phase``
     - pass
     - output 73 wrong
     - pass
     - pass
   * - ``start_unrelated``
     - pass
     - pass
     - output 32 wrong
     - pass
   * - ``start_wide``
     - not run
     - not run
     - credit for group 0 beyond 32
     - pass

A first ``start_unrelated`` held its bin 44 sample up for 11 cycles. The copy without the
two-sample rule failed it in the simulator and passed it in the sign-off command's Verilator build,
so the margin was one cycle, and the case now holds the sample up for 13 cycles. The sign-off's
mutant draw on the new RTL took the two-sample rule of bin 12 alone (``'~any_node' stuck at 1``
in one bit of ``wide_ahead``), which survived every run, since the other cases start on bin 44.
``start_wide`` starts eight plans in turn, each with its wide carrier on the next coarse bin, and
the sign-off's own build of that mutant fails it at the second plan. All ten cases pass on
``sfb``, ``sfb_t8`` and ``sfb_150``, and the twelve locked runs pass on every level with a
latency of 49 cycles.

Layouts
-------

Every level was built again from synthesis. The first pass missed the project's clock check on
three levels:

.. list-table::
   :header-rows: 1

   * - Level
     - First pass
     - Cause
     - Fix
   * - ``sfb``
     - tap bank 5's lead 0.300 ns, over the window
     - its driver gave 0.245 ns at ``sg13g2_buf_1`` and 0.300 ns at ``sg13g2_buf_2``, and no
       other cell above the SRAM lay between
     - the trim also tries the buffers above the wrapper's registers (``flow/sfb.tcl``); three
       capture buffers shrank
   * - ``sfb_t8``
     - tap bank 3's pins at 0.0499 ns, over 0.0493 ns
     - the trim shrank its own buffer to ``sg13g2_buf_8`` within its bound of 0.049 ns, and the
       routes drawn again added 0.002 ns (0.0501 ns with the bound at 0.048 ns)
     - the trim's bound is 0.046 ns in this level
   * - ``sfb_150``
     - tap bank 1's lead 0.345 ns
     - its driver reached 0.238 ns at ``sg13g2_buf_16`` on its H-tree net and 0.369 ns a level up
       at ``sg13g2_buf_1``, and stepped out until its pins were too slow at 0.364 ns
     - a smallest driver still long at the step back hangs below a buffer of its own
       (``cts(sram_deepen_after_slew)``); tap bank 1 and input bank 4 took it

``sfb_135`` passed at once. Two ECO revisions then stopped:

- ``sfb_135_eco``: the ECO plan refused twelve DAC bus ports whose port buffers the last hold
  repair had swapped for delay cells. The plan now moves a delay cell as it moves a buffer.
- ``sfb_t8_eco``: the ECO's limit check found ``clk_h4_7`` at a fanout of 9. The base layout
  already had it, since detailed routing had cured an antenna violation on ``clk_h4_7_net`` with
  a diode, its ninth load. The level now cures antenna violations by metal bridges alone, as
  ``sfb_150`` does.

No other setting changed.

Figures
-------

From the project's clock check on each routed block (slow corner, every sink) and the sign-off
record runs (setup at slow, hold at fast, power at typical on the workload):

.. list-table::
   :header-rows: 1

   * - Level
     - Insertion, skew (ns)
     - Leads 512x32, 256x32 (ns)
     - Tree cells
     - Placed cells
     - Setup, hold (ns)
     - Power (mW)
   * - ``sfb``
     - 2.064, 0.565
     - 0.324 to 0.338, 0.260 to 0.286
     - 849 (207 gates)
     - 35,485 with 546 spares
     - +1.033, +0.070
     - 39.3
   * - ``sfb_t8``
     - 2.343, 0.548
     - 0.321 to 0.344, 0.256 to 0.292
     - 888 (215 gates)
     - 39,081
     - +1.070, +0.082
     - 45.1
   * - ``sfb_135``
     - 2.191, 0.524
     - 0.321 to 0.354, 0.261 to 0.286
     - 848 (207 gates)
     - 36,867 with 578 spares
     - +0.221, +0.054
     - 43.4
   * - ``sfb_150``
     - 2.086, 0.434
     - none, 0.256 to 0.291
     - 923 (222 gates)
     - 40,206 with 418 spares
     - +0.509, +0.058
     - 48.8

Against run 33, ``sfb`` places 413 fewer cells (35,898 before) and ``sfb_135`` 1,355 fewer
(38,222 before), which brings both within their targets of 35,700 and 37,000. The drop was not
traced cell by cell. The global routes left 7, 12, 54 and 20 tracks of overflow, which detailed
routing closed with no violation.

Sign-off
--------

Each revision's figures were first renewed in ``runs/signoff.csv`` by a record run of its own
(``--only bench,size,placement,routing,slack,power,constrained,exceptions,goals --record``), and
each revision was then judged by one whole run with ``SIGNOFF_FLAGS=--release``, one at a time,
which also runs the project's own checks (floorplan, routing, clock, scan shift, four-state, clock
gates, hand-off views and timing models). The kit's extra DRC rules are left out of these runs.

.. list-table::
   :header-rows: 1

   * - Revision
     - Command
     - Verdict
   * - ``sfb``
     - ``make DESIGN=sfb signoff-base SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 30 passed
   * - ``sfb_eco``
     - ``make DESIGN=sfb eco-signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 31 passed (frozen 7 of 7, 33 cells moved)
   * - ``sfb_m1``
     - ``make DESIGN=sfb m1-signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 31 passed (20 cells reconnected, Metal2 to Metal5 and Via1 to Via4 changed)
   * - ``sfb_eco_m1``
     - ``make DESIGN=sfb eco-m1-signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 31 passed (the same)
   * - ``sfb_135``
     - ``make DESIGN=sfb_135 signoff-base SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 30 passed
   * - ``sfb_135_eco``
     - ``make DESIGN=sfb_135 eco-signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 31 passed (frozen 7 of 7, 33 cells moved)
   * - ``sfb_150``
     - ``make DESIGN=sfb_150 signoff-base SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 30 passed
   * - ``sfb_150_eco``
     - ``make DESIGN=sfb_150 eco-signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 31 passed (frozen 7 of 7, 33 cells moved)
   * - ``sfb_t8``
     - ``make DESIGN=sfb_t8 signoff-base SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 30 passed
   * - ``sfb_t8_eco``
     - ``make DESIGN=sfb_t8 eco-signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 31 passed (frozen 7 of 7, 33 cells moved)

::

   signoff run signoff/sfb.toml --out build/signoff-sfb --release
   PASS  mutants      2 of 2 items passed, 754 s
   PASS  ir           2 of 2 items passed, 1355 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Static IR drop (VDD, VSS): ``sfb`` 0.166% and 0.045%, ``sfb_135`` 0.117% and 0.051%,
``sfb_150`` 0.103% and 0.054%, ``sfb_t8`` 0.070% and 0.134%, all within the block's share of 0.2% per rail. The release mutant
count is 27 of 30 and 17 of 20 in control at every level. The survivors over the twelve locked
runs include ``u_scheduler.start_waited`` stuck at 1 and the two-sample rule of bin 12, which the
scheduler cases catch.

The project's CI (``bash .ci/run`` on a fresh clone, empty ``HOME``) passed 47 steps and failed
none: on commit a2e437b in 26 minutes beside a sign-off run, and on commit efb97dc in 18 minutes.

Reproducibility
---------------

``make DESIGN=sfb gds`` in a fresh clone of commit efb97dc, with an empty build folder, gave the
signed-off DEF and GDS byte for byte (SHA-256 ``c313d41cef97b44e...`` and
``f88f1fb873c8d7aa...``). The other levels were not built again. Their judged DEF and GDS begin
``9899e088ce76647d`` and ``aa6e9e5fd3714156`` (``sfb_t8``), ``63d3cdd2d62694e9`` and
``7b7a1c04e7a2b2f4`` (``sfb_135``), and ``065876cf1052d7de`` and ``8674d3ed8f39a70a``
(``sfb_150``).

Not checked
-----------

- The kit's extra DRC rules, which release runs leave out, were not run on these layouts.
- No release run (``make signoff`` from a clean checkout) was made of this tree.
- The modulator's rule for held-back rounds (2n + 1 level-two rounds of lead) is derived, and no
  case of the project drives several nodes at an ordinary boundary at that lead.
