Run 35: rounds that meet at level two's start, marked wide bins, every level laid out again
===========================================================================================

Run 34's start rule booked each node's first round at its claim, 16 cycles after the booking
before it at the earliest, and held every wide bin to two samples once a node was active. Two
nodes on one phase whose samples came in another order from the second period on lost samples:
node 6's later rounds were complete 6 cycles later than its first, both nodes then queued for the
same level-one slots, and node 7 was claimed at a lead of 0 in every period. Seven nodes on one
phase gave 103 cycles of latency and then underflowed the same way. A plan of one node and a wide
carrier whose samples never shared a phase waited for the wide carrier's second sample, 67 cycles
after the node's last sample against the 52 of the requirements. This run changes the start rule,
adds the cases that hold it, lays out every level again and signs off all ten revisions.

Start rule
----------

- Bookings are made when a node's first round becomes ready. A round that becomes ready less than
  16 cycles after the last booked slot meets the rounds booked before it, and the last slot of a
  group of k rounds is booked 16 x (k - 1) cycles after the cycle in which its last round became
  ready. At the carriers' rate every round of the group may then be ready only as late as the
  last, in any order, and the group's k rounds take k consecutive level-one slots with the lead
  of a node that arrived alone in the last. ``BOOKED_START`` is 22, counted from the ready cycle
  (two cycles before the claim), so a node alone and two nodes half a period apart keep the
  49-cycle latency.
- While level two is stopped, a 16-bit mask marks the phases of the 16-cycle pitch on which a
  node's sample was on the bus, and a wide bin with a sample on a marked phase is marked. Only a
  marked wide bin holds more than one sample before the start. The input buffer gives the
  scheduler its port register's valid and bin for this.
- Working the rule through a burst of four nodes back to back and a wide carrier starting 100
  cycles later on a phase inside it showed that two samples do not cover a burst of more than two
  nodes: the wide carrier's third sample waits 24 cycles behind the next period's node rounds.
  This already failed on run 34's RTL. A marked wide bin now holds two samples with up to two
  active nodes, three with three or four, and four with more.

The cost is a 3-bit group count, the 16-bit mask, a 4-bit phase counter and eight marks.

Cases
-----

Six new scheduler cases run on the locked testbench (``make sched-bench``, and as extra benches
of every sign-off configuration): ``start_pair``, ``start_seven`` and ``start_seven_wide`` (the
orders of samples above, the last with a wide carrier in the burst), ``latency_wide`` (one node
and a wide carrier 24 cycles after its round, as a latency test), ``start_wide_late`` (four nodes
and a late wide carrier) and ``start_seven_late`` (seven nodes and a wide carrier from cycle 200,
whose fifth sample waits 41 cycles). The first five fail on run 34's RTL, and each rule fails a case
when taken out of a copy of the new RTL; the lines are in the verification notes (Scheduler cases,
Results). All sixteen cases pass on ``sfb``, ``sfb_t8`` and ``sfb_150``.

Latency on the new RTL, from the bench's latency test on scratch copies of the cases with the last
sample of the last first round marked:

.. list-table::
   :header-rows: 1

   * - Plan
     - Run 34's RTL
     - This RTL
   * - node 1 and wide bin 60, 24 cycles apart (``latency_wide``)
     - 67
     - 51
   * - nodes 6 and 7 half a period apart (``latency_nodes``)
     - 49
     - 49
   * - nodes 6 and 7 on one phase (``start_pair``)
     - 58, then underflows
     - 65
   * - seven nodes on one phase (``start_seven``)
     - 103, then underflows
     - 145

Layouts
-------

Every level was built again from synthesis. ``sfb_135`` passed the project's clock check at once.
The other three needed these fixes, each at its cause:

.. list-table::
   :header-rows: 1

   * - Level
     - First pass
     - Cause
     - Fix
   * - ``sfb``
     - input bank 2's pins at 0.0497 ns, over release 1.0's 0.0493 ns
     - the trim shrank its own buffer to ``sg13g2_buf_8`` within its bound of 0.049 ns, and the
       routes drawn again added the rest
     - the trim's bound is 0.046 ns, as in ``sfb_t8`` (``flow/sfb.tcl``)
   * - ``sfb_t8``
     - tap banks 0 and 3 at leads of 0.249 and 0.242 ns
     - the tree left tap banks 0 and 1 at 0.047 and 0.048 ns, over the trim's bound of 0.046 ns,
       and the trim held the slowest SRAM pin of the block to that bound, so it refused every
       resize (60 groups tried, none changed)
     - a resize is refused only where it takes an SRAM pin over the bound, or one already over it
       slower than before
   * - ``sfb_150``
     - route_global stopped at -0.318 ns (engine sum into ``u_engine.g_pair[2]``)
     - with the scan enable free the setup repair started at -1.259 ns and spent itself on paths
       from ``scan_en`` to the tap banks' SCE pins, which no mode times at the core clock; with
       ``scan_en`` held low it started at +0.503 ns
     - the level holds ``scan_en`` low for the setup repair on the global routes
       (``repair(route_setup_func)``); the hold repair keeps it free
   * - ``sfb_150``
     - tap bank 5 at a lead of 0.235 ns and pins of 0.0497 ns, tap bank 1 at 0.302 ns
     - the trim shrank tap bank 5's buffer and driver within the bound of 0.049 ns, routing took
       its pins to 0.050 ns, and the round that undid it left tap bank 1 at 0.334 ns and was undone
     - the trim's bound is 0.046 ns, and a round that routing leaves worse is undone and the trim
       goes on without its sizes (tap bank 5 then at 0.258 ns)
   * - ``sfb_150``
     - tap bank 1 at 0.302 and then 0.301 ns
     - every one-step resize of its buffer, its driver and the buffers just above its wrapper's
       registers raised the lead or moved it by 0.14 ns; the H-tree buffers above it moved it or
       coarse bank 0 out of their windows; with three levels tried, the round's limit of 60 groups
       cut off the nearest cells of later registers, one of which took it to 0.297 ns
     - the trim tries the wrapper's buffers up to three levels up in this level
       (``clock_trim(wrapper_cells)`` 3), nearest level first

The scan enable and trim changes leave every other level's stages as they were: ``sfb``,
``sfb_t8`` and ``sfb_135`` rebuilt after each change gave the same final DEF byte for byte. A
trial of ``sfb_150``'s trim from its routed layout in a scratch folder and the same stage in the
flow, from the same routed DEF and settings, measured different leads after their first rerouting
(256x32 leads 0.256 to 0.307 ns against 0.256 to 0.319 ns), and the two ended apart. We did not
find why; the other levels' trims, which never undid a round, repeated exactly.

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
     - 2.034, 0.532
     - 0.311 to 0.344, 0.259 to 0.286
     - 853 (207 gates)
     - 35,569 with 546 spares
     - +1.003, +0.062
     - 39.4
   * - ``sfb_t8``
     - 2.199, 0.444
     - 0.325 to 0.344, 0.251 to 0.294
     - 891 (215 gates)
     - 40,199
     - +0.724, +0.084
     - 45.1
   * - ``sfb_135``
     - 2.019, 0.458
     - 0.322 to 0.361, 0.262 to 0.284
     - 854 (207 gates)
     - 36,420 with 578 spares
     - +0.153, +0.068
     - 43.6
   * - ``sfb_150``
     - 2.165, 0.529
     - none, 0.261 to 0.297
     - 938 (222 gates)
     - 41,613 with 418 spares
     - +0.528, +0.064
     - 48.9

Against run 34, ``sfb`` places 84 more cells (35,485 before), still within its target of 35,700,
``sfb_135`` 447 fewer, ``sfb_t8`` 1,118 more and ``sfb_150`` 1,407 more. The new logic is a few
dozen flops and their compares; the rest of the change was not traced cell by cell. The global
routes ended with 4, 3, 18 and 7 tracks over the adjusted capacity, all with free tracks, which
detailed routing closed with no violation.

Sign-off
--------

Each revision's figures were first renewed in ``runs/signoff.csv`` by a record run of its own
(``--only bench,size,placement,routing,slack,power,constrained,exceptions,goals --record``), and
each revision was then judged by one whole run with ``SIGNOFF_FLAGS=--release``, one at a time
(``sfb_150`` and ``sfb_150_eco`` only in the release run of run 36, since their first runs were
cut off when the build machine stopped),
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
     - SIGNOFF PASS, 31 passed (Metal2 to Metal5 and Via1 to Via4 changed)
   * - ``sfb_eco_m1``
     - ``make DESIGN=sfb eco-m1-signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 31 passed (the same)
   * - ``sfb_t8``
     - ``make DESIGN=sfb_t8 signoff-base SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 30 passed
   * - ``sfb_t8_eco``
     - ``make DESIGN=sfb_t8 eco-signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 31 passed (frozen 7 of 7, 33 cells moved)
   * - ``sfb_135``
     - ``make DESIGN=sfb_135 signoff-base SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 30 passed
   * - ``sfb_135_eco``
     - ``make DESIGN=sfb_135 eco-signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 31 passed (frozen 7 of 7, 33 cells moved)
   * - ``sfb_150``
     - ``make DESIGN=sfb_150 signoff-base SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 29 passed, in run 36's release run
   * - ``sfb_150_eco``
     - ``make DESIGN=sfb_150 eco-signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 30 passed (frozen 7 of 7), in run 36's release run

::

   signoff run signoff/sfb.toml --out build/signoff-sfb --release
   PASS  mutants      2 of 2 items passed, 278 s
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS sfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

Static IR drop (VDD, VSS): ``sfb`` 0.064% and 0.048%, ``sfb_t8`` 0.093% and 0.106%, ``sfb_135`` 0.100% and 0.077%, ``sfb_150`` 0.083% and 0.057%, all
within the block's share of 0.2% per rail. The release mutant count of ``sfb`` and ``sfb_t8`` is 26
of 30 and 16 of 20 in control (27 and 17 in run 34): the draw now holds three mutants in the new
logic, which survive the twelve locked runs (see the verification notes, Scheduler cases).

The project's CI (``bash .ci/run`` on a fresh clone, empty ``HOME``) passed 47 steps and failed
none on commit 1bf6097 and again on commit f6b845b, which holds the record's figures, beside the
sign-off runs. ``make DESIGN=sfb gds`` in the second clone, which went on from the stages that CI
had built there through global placement, gave the judged DEF and GDS byte for byte (SHA-256 ``d39c61ae81e11763...`` and ``55736401217ea1c5...``).

Not checked
-----------

- The kit's extra DRC rules, which release runs leave out, were not run on these layouts.
- No release run (``make signoff`` from a clean checkout) was made of this tree.
- The groups were not driven with a round that becomes ready exactly 16 cycles after the last
  booked slot, nor with two groups whose slots reach into each other's in later periods. The
  number of samples that a marked wide bin holds is derived, and driven at four and seven nodes.
