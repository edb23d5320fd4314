Design review
=============

Before design work the plan was read against the requirements, case by case. Concrete cases
were worked through it (area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own hazards), and only the
faults that a failing case could show were kept. A second reading of the plan later gave four
more cases, the plan for clock power and area four more, the eight-tap derivative three, the
metal-only revisions three, the speed grade two and the 150 MHz derivative four. Each fault below
is fixed in the specification, the design or the flow, and each names the test or run that covers
it. Runs of the testbench are named by their ``+test`` argument (see :doc:`verification`).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Narrow bin 8c+4 lies at the coarse Nyquist frequency and lands on both edges of coarse bin c
       (51% and 49% of its power with a 64-tap prototype).
     - High
     - In a divided coarse bin, 8c+4 is a guard bin and must be disabled. The commit check refuses a
       plan that enables it.
     - ``commit_rules`` (rule refused); model test ``test_spectral_placement``
   * - R2
     - A regroup from undivided to divided queues the first narrow samples of bin 8c behind old wide
       samples, and level two loses 4 to 8 composite samples.
     - High
     - The wide carrier uses bin 8c+4, so wide and narrow carriers never share a FIFO. A changed
       group restarts its credit count at 32, and old reads of it return no credits.
     - ``swap_divide``, ``swap_merge`` (no gap in ``out_valid``, every sample exact)
   * - R3
     - A shadow write or a second strobe during a swap overwrites a live plan.
     - High
     - The core holds back the acknowledge of a command during a swap. A strobe during a swap
       changes nothing and sets ``late_strobe``.
     - ``commit_rules`` (commit and second strobe inside the swap window)
   * - R4
     - The legality check was too narrow (an enabled 8c+k in an undivided group overflows) and came
       too late (at the strobe).
     - Medium
     - The full rule is checked at commit, and an illegal plan is refused with ``refused`` and the
       shadow plan unchanged. The modulator switches only after reading ``armed``.
     - ``commit_rules`` (each rule refused, then a legal plan armed)
   * - R5
     - A ring reset during a plan transfer can arm a cleared plan.
     - Medium
     - The staging registers have no reset, and the core acts on a captured command only if the
       synchronized request is still high two cycles later.
     - ``ring_reset`` (ring resets swept over the phases of a plan transfer)
   * - R6
     - A status transfer is lost after a core reset alone, because a stale acknowledge completes it.
     - Medium
     - After its own reset a requester raises nothing until it sees the other side's acknowledge
       low. The status transfer also repeats without end.
     - ``core_reset`` (resets in each phase of the status transfer, status change right after
       release)
   * - R7
     - The IDFT output can wrap (up to 2472 in 12 bits on full-scale QPSK), and a model that wraps
       the same way passes.
     - Medium
     - The IDFT output and every rounding saturate, and each level's scaling is fixed in the
       specification.
     - ``full_scale``; model test ``test_full_scale_against_float`` (also run against a wrapping
       stand-in, which it catches)
   * - R8
     - SRAM input hold binds at the slow corner (1.04 ns on ``A_DIN``).
     - Medium
     - The SRAMs are clocked 0.3 ns before their flops, and hold is repaired at both corners.
     - Sign-off timing of run 6 in ``func`` and ``shift``: hold +0.160 ns at slow and +0.063 ns
       at fast, the SRAM inputs' worst +0.102 ns at fast (``B_ADDR[3]`` of IB2) after the
       post-route hold repair
   * - R9
     - The clock tree had no budget; a stock tree comes to about 3.0 ns of insertion.
     - Medium
     - A trunk to the core centre, then an H-tree with gates at the leaves, aiming at 2.4 ns; the
       skew limit counts every sink.
     - ``make check-clock-tree`` on the run 6 layout, every sink: ``clk`` insertion 2.227 ns and
       skew 0.438 ns at slow, 0.994 ns and 0.214 ns at fast; ``ring_clk`` 0.664 ns and 0.090 ns
       at slow
   * - R10
     - The placed count hides about 6,600 cells, and odd TAPS had no floorplan.
     - Medium
     - Shared tie cells, TAPS chosen with a stated allowance and confirmed at the first clock
       tree, and a lone bank facing its own channel.
     - The TAPS run record in ``runs/``; floorplan script for TAPS 6 to 10
   * - R11
     - The east tap column sat in the ECO's pin window on the south half of the east edge.
     - Medium
     - The east column stands at least 40 um off the east edge, and the window is kept free of
       pins, blockages and halos.
     - ``scripts/check_floorplan.py`` on the placed design

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A regroup to seven divided bins can reach level two before level one has produced data, and
       after a reset nothing is queued at all.
     - High
     - At a strobe that starts level-one nodes the modulator holds at least 20 level-two rounds of
       old signal and sends the new plan's first samples within 96 cycles. New nodes become due 12
       rounds before level two crosses. After a reset level two waits until every source of the
       first plan holds data.
     - ``swap_divide`` (seven nodes started at the minimum lead), ``latency`` (first plan after a
       reset)
   * - S2
     - One underflow leaves a bin a sample behind its neighbours and gives the modulator a credit
       too many.
     - High
     - An underflowed bin reads zero for that round, its FIFO count goes negative, and the late
       sample is discarded. The credit is returned with the round.
     - ``underflow`` (outputs exact after the withheld sample, ``overflow`` stays clear)
   * - S3
     - A credit in flight at a regrouping strobe is added to the restarted count and overflows the
       FIFO.
     - Medium
     - The modulator ignores a changed group's credits from the strobe's cycle to the eighth after
       it. The block drops that group's pending credits at the strobe and holds its new-plan
       credits until the window has passed.
     - ``credit_window`` (assertion on ``in_credit``, ``overflow`` stays clear)
   * - S4
     - After a short core reset, a stale acknowledge completes the new status transfer, and the ring
       keeps an old ``armed``.
     - Medium
     - The core's synchronizer of the ring's acknowledge resets to 1, so the core waits for the real
       acknowledge to fall. The status transfer repeats, and ``pending`` waits for two status words.
     - ``core_reset`` (four-cycle resets over one status period)

Clock power and area
--------------------

The plan to cut the clock's power (a tree sized from its sinks, and gates on the register groups
that hold) was read against the requirements and the rest of the plan in the same way.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R12
     - A gate added beside a group's data-path enable turns an enable stuck at 1 into the old
       logic, which passes the same locked testbench, so the mutant survives and no better test
       may be written.
     - High
     - A gate replaces its group's data-path enable, so a stuck enable changes what is stored.
       Pulse counts of the new gates against the model's loads stand in a new bench file beside
       the locked ones. A survivor in the new logic is listed by name.
     - The mutants check of runs 9 and 10, run 10 with the ``gaps`` run as an extra bench, which
       catches the two pointer-gate mutants that survive run 9; ``make gate-check`` and its
       failing case ``make test-gate-check-fails`` (gates tied high)
   * - R13
     - The placed-cell target could not be met by the tree alone: 36,400 cells less the tree's
       683 saved is 35,717, and the SRAMs' delay cells stay.
     - Medium
     - The target is at most 35,700 placed cells. The hold multiplexers that the gates remove are
       its margin for the new gates.
     - The placed count in the records of runs 9 and 10
   * - R14
     - Smaller leaf buffers on the SRAM clock pins, with a lead of 0.25 ns and a slower edge at the
       macro, would take about 0.12 ns from the read path of the 512x32 macros.
     - Medium
     - Each SRAM keeps its own clock buffer, at least ``sg13g2_buf_8``, with a pin transition no
       slower than before. The 512x32 macros lead by at least 0.30 ns, the 256x32 by 0.25 to
       0.30 ns.
     - The clock check's lead and pin transition for each macro (``make check-clock-tree``), and
       setup of the SRAM reads in the whole run 9
   * - R15
     - The 50 mW target had no margin: the tree alone gives 49.99 mW, the gating was not
       estimated, slower edges raise the flops' internal energy, and the ECO revision adds cells.
     - Medium
     - The gating is estimated group by group, and the whole estimate is redone from the measured
       activity before the RTL changes, with the ECO's cells added. Work goes ahead at 1 mW or more
       under the goal.
     - The estimate (``scripts/hold_shares.py``, ``scripts/power_estimate.py``) beside the
       measured split in the run 9 record, and the power figure of the whole runs 9 and 10

Eight-tap derivative
--------------------

The plan for the eight-tap derivative ``sfb_t8`` and its first build were read against the
requirements in the same way. Run 12 is the derivative's trial, and
runs 13 and 14 are the closure runs of ``sfb_t8`` and ``sfb_t8_eco``. Their records give the
results.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R16
     - Eight taps reached neither synthesis nor the equivalence reference. ``TAPS ?= 6``, passed to
       synthesis as a parameter, overrides the define's default, and the equivalence reference and
       the project's simulations were elaborated with neither. A derivative build gave a netlist
       of 11 SRAMs, equivalence passed against a six-tap reference, and ``ID`` read 6.
     - High
     - One TAPS for each build level is set once in the Makefile and passed to synthesis, the
       equivalence reference and every simulation, and a check holds the design file's define to
       it. A flow check stops a derivative build whose netlist does not hold 13 SRAMs.
     - ``make test-check-level``, in which the check stops a six-tap build of ``sfb_t8`` at its
       11 SRAMs, and the equivalence of the derivative's netlists against an eight-tap reference in
       run 13
   * - R17
     - The derivative dropped the base interface, which is still required, since the DAC bus moves
       east only once the neighbour approves it. The catch-all budgets of 3.3 and 3.0 ns would
       also have judged a DAC bus on the east edge.
     - High
     - ``sfb_t8`` keeps the base interface and the ECO window. ``sfb_t8_eco`` is made from it by
       the ECO script of ``sfb_eco`` and signed off with the ECO's budgets and a ``[frozen]`` table.
       Both revisions' sign-off configurations include the same locked limits.
     - The whole sign-off runs of both revisions (runs 13 and 14), with the ECO change check, the
       pin order checks and the floorplan checks of both layouts
   * - R18
     - The extra ``gaps`` run and the clock gate check were fixed at six taps, so they held the
       derivative to six-tap results.
     - Medium
     - The model generates the ``gaps`` case and the gate check's pulses at eight taps beside the
       derivative's other cases, and the derivative's sign-off configuration and gate check use
       them.
     - The whole sign-off run of ``sfb_t8`` (run 13), bench and mutants with the eight-tap
       ``gaps`` run, and its clock gate check (``make DESIGN=sfb_t8 gate-check``)

Metal-only revisions
--------------------

The spare cells and the first metal-only revisions of release 1.3 were read the same way. Three
faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R19
     - A metal revision made from ``sfb`` alone fits only one of the two delivered revisions.
       ``sfb_eco`` moves 33 port buffers and the DAC pins, so its cell layers differ from those of
       ``sfb``. If the DAC block's move is approved, the chip has spares but neither
       ``disabled_drop`` nor the revision field.
     - High
     - The same plan and patch also make ``sfb_eco_m1`` from the routed ``sfb_eco``, frozen against
       it and judged at the ECO's budgets.
     - The sign-off runs of ``sfb_m1`` and ``sfb_eco_m1`` (runs 18 to 20) with their ``[frozen]``
       tables, the plan's check that both revisions take the same spares, and the mask list of
       each against its own base (see :doc:`integration`)
   * - R20
     - A ``disabled_drop`` sticky bit fed straight from the drop condition is set one edge before
       ``overflow``, whose event is registered in the input buffer first. A status word taken in
       that cycle shows bit 9 without bit 5, and a clear in it leaves ``overflow`` alone set for
       the same drop.
     - Medium
     - Bit 9's event is registered beside ``overflow``'s in the input buffer, so both sticky bits
       load on the same edge. The change takes four registers, three on ``clk`` and one on
       ``ring_clk``.
     - The status testbench's cases of a clear swept over the cycles after a drop and of status
       words taken just after a drop (``make status-bench``)
   * - R21
     - Bit 9 defined on the active plan contradicts the strobe rule. A strobe sample that acts is
       accepted or dropped by the armed plan, so a sample for a bin that the old plan disables and
       the new one enables would be stored yet set bit 9, and the reverse case would drop a sample
       and leave bit 9 clear.
     - Medium
     - Bit 9's event is a drop made by the existing accept decision for a disabled bin, in the
       plan that the decision uses. The strobe row, the clear list and the ring reset row of the
       interface notes take bit 9, and bits 31:28 read the revision at all times.
     - The status testbench's strobe cases in both directions (``make status-bench``)

Speed grade
-----------

The plan of the 135 MHz speed grade ``sfb_135``, first written for 140 MHz, was read the same way,
with the locked limits and the released project. Two faults were shown.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - The 512x32 read budget was 0.12 ns optimistic, so 140 MHz could not close. The plan took
       7.45 ns of period and lead from run 6's coarse read, whose clock arrivals already held a
       lead of about 0.26 to 0.30 ns, so the lead was counted twice. The measured input-bank reads
       of runs 9, 13 and 16 need about 7.55 to 7.59 ns, and at 7.142 ns with a 0.40 ns lead the
       read fails by about 0.03 ns.
     - High
     - The read budget is taken from the measured input-bank read (about 7.58 ns), and the grade
       is set where today's lead windows hold it: 135 MHz, about +0.13 ns at the 0.30 ns floor.
     - The grade's trial at global route, which reports the SRAM read class with each 512x32
       macro's worst read and the clock check's leads (run 22), and setup of the read paths in the
       whole sign-off runs of both grade revisions (runs 23 and 24)
   * - R23
     - The skew budget of a larger lead added up to exactly the 0.6 ns limit (a 0.45 ns lead and
       0.15 ns among the flops), and the flops have not spread less than 0.378 ns since release
       1.1. Release 1.0's tighter spread came with 1,433 tree cells and 21.95 mW of clock network,
       which at 140 MHz would have broken the power goal.
     - Medium
     - The grade keeps the base's tree plan and its lead windows, and the clock network's power is
       measured on the first tree and added to the estimate before any RTL work.
     - The project's clock check on the grade (insertion, skew and each lead over every sink,
       runs 22 and 23), the first tree's clock power in run 22's record, and the power split of
       the grade's whole run (run 23)

150 MHz derivative
------------------

The plan of the 150 MHz derivative ``sfb_150``, with its input bins and coarse buffer in 256x32
banks, was read the same way, with the locked limits and the released project. Four faults were
shown. Run 27 is the derivative's trial through global route, and runs 28 and 29 are the closure
and sign-off runs of ``sfb_150`` and ``sfb_150_eco``.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R24
     - The skew budget leaned on tree settings that the level did not carry. With the base's
       settings, the first tree of ``sfb_t8`` came to 0.692 ns of skew (run 13).
     - Medium
     - The level's settings start from the tree and trim settings of ``sfb_t8``, beside the
       grade's tie reach and channel islands. The budget is a register spread of at most 0.30 ns
       with every lead at most 0.30 ns.
     - The clock check at global route on the first tree (run 27, a register spread of 0.325 ns
       and leads of 0.236 to 0.268 ns, which led to the level's own trim settings), and over every
       sink in the whole sign-off runs (runs 28 and 29)
   * - R25
     - The input-bank read margin was quoted at +0.8 ns, where about +0.44 ns was to be expected.
     - Low
     - Every 256x32 read is budgeted at about +0.44 ns at global route and +0.34 ns at sign-off.
     - The trial's read classes with each macro's lead (run 27, worst reads +0.531 to
       +0.830 ns), and setup in both whole sign-off runs (runs 28 and 29)
   * - R26
     - The outline and the column heights were misstated.
     - Low
     - The figures are restated from the rule: a core of about 2,895 x 1,435 um, a die of about
       2,915 x 1,458 um, and columns of 1,172, 1,252 and 938 um with their halos.
     - The frozen outline (2918.16 x 1459.08 um), the floorplan check, and the die goal of the
       whole sign-off run
   * - R27
     - Two banks are written in one cycle, not one, since an input sample and a coarse result can
       be stored in the same cycle.
     - Low
     - The specification says one read, and at most one input-bank write and one coarse-bank
       write, a cycle, each write on its own bank's write port.
     - The locked bench's ``workload`` and swap runs on the derivative's design file, and the
       bank bench
