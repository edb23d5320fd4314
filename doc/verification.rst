Woad-SFB verification
=====================

The testbench ``sfb_tb`` drives ``woad_sfb`` at its ports only, as the modulator, the DAC
interface and the ring master of the transmit ASIC would. It was written from
:doc:`specification` and :doc:`interface`, not from the RTL. It sends a stimulus from
``tests/cases``, keeps the modulator's side of the credit protocol, runs the plan changes over the
register ring and compares every composite sample on ``out_data`` with the words that the reference
model wrote for that stimulus (:doc:`model`). A run passes when its last line is ``BENCH PASS``.
Every failed check prints a line that starts with ``BENCH FAIL`` and the clk cycle, and ends the run
with ``$error``.

The bench is ``tb/sfb_tb.sv`` with its constants in ``tb/sfb_tb_pkg.sv``. It instantiates the
block as ``dut`` with its default parameters and reads TAPS from the ``ID`` register. It uses no
DPI, writes no files and does not look inside the block.

The two ``STATUS`` fields that the metal revisions add are checked by a second bench,
``sfb_status_tb`` (see Metal revisions below).

Testbench
---------

Clocks and cycles
~~~~~~~~~~~~~~~~~

``clk`` has the period given by ``+period_ns`` (8.333 ns by default). ``ring_clk`` runs at 40 ns and
starts 7.3 ns after time zero. On the 1 ps grid ``clk`` comes out at 8.334 ns, so the phase of the
ring clock drifts by one ``clk`` period in about 100 us and the crossings see every phase over a
run. ``scan_en`` and ``scan_in`` are held at 0, and so is ``scan_mode`` except around the core
reset pulses of ``core_reset``.

We handle the modulator and DAC buses on the falling edge of ``clk``. At each falling edge the bench
first samples ``in_credit``, ``out_valid`` and ``out_data``, then drives the inputs for the next
rising edge. Cycle n in the messages is the clock cycle of the n-th falling edge. The inputs driven
there are taken at the rising edge that ends it, and the outputs sampled there are those that the
block presents to that edge. The ring is handled the same way on the
falling edge of ``ring_clk``. Both resets go low 1 ns after time zero, the ring reset for four
``ring_clk`` cycles and the core reset for eight ``clk`` cycles.

Modulator
~~~~~~~~~

The sender keeps one queue per bin index and takes the stimulus samples in file order. In every
cycle it sends at most one sample: among the bins whose head sample may go, the one whose head comes
first in the file. Within a group this is file order, except that a withheld sample holds back
only the later samples of its own bin.

- A sample of an undivided group costs one credit. A sample of a divided group costs one credit if
  it is the first sent of its round. The round of a sample is counted from the round markers (bit
  34) of its group, so a round is paid once even when its marked sample is withheld.
- A sample marked ``no_credit`` goes out without a credit.
- A withheld sample waits until the bench has taken the release count of credits for its group
  since the last core reset.
- A strobe sample goes out only when every earlier sample has gone, and no later sample is queued
  before it has gone.
- At a strobe that acts, the plan that the bench last armed becomes the sender's plan. Each group
  marked as changed in the strobe word restarts at 32 credits in the strobe's cycle, before the
  strobe sample is charged, and its credits are ignored from that cycle to the eighth after it. The
  bench fails if the mask in the strobe word differs from the groups whose ``divided`` bit the two
  plans change.
- After a core reset every count restarts at 0, and the queues lose every sample not yet sent.

Register ring
~~~~~~~~~~~~~

The ring controller sends 40-bit frames, least significant bit first, with ``ring_in_frame`` high on
every bit and three idle cycles after each frame. A frame and its gap take 44 ``ring_clk`` cycles,
about 211 ``clk`` cycles. The returning frame is collected from ``ring_out_*``. Every frame of the
bench must come back once, with 40 bits, ``hop`` decreased by one and the rest unchanged, except that
a read at hop 0 carries the register's value in its data field.

A commit writes ``ENABLE_LO``, ``ENABLE_HI`` and ``DIVIDED``, writes 3 (clear and commit) to
``COMMAND`` and reads ``STATUS`` until ``pending`` is 0. It then expects ``refused`` to match the
stimulus, ``write_refused`` to be 0 and ``armed`` to be 1 for a legal plan. A refused plan leaves an
earlier armed plan armed, so after a refused commit ``armed`` must be what it was before. A commit
takes about 1,200 ``clk`` cycles when the core acts on it at once.

Output checker
~~~~~~~~~~~~~~

Each sample with ``out_valid`` high is compared with the next expected word of the current section.
An output beyond the section's samples fails as an extra output. At a core reset the rest of the
section is skipped, since the reset may cut it, and the section's end word must give the number of
samples that the section holds. At the end of the case every section must have been seen in full,
and outputs are still checked while the bench reads ``STATUS`` a last time.

Once ``out_valid`` has risen it must be high in exactly every second cycle. A gap is allowed only
after a strobe to a plan without enabled bins, and a core reset ends the cadence.

Checks
~~~~~~

Besides the comparison of every sample, the bench checks these rules in every run.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - No credit on ``in_credit`` while ``rst_n`` is low
     - :doc:`interface`, Resets
   * - ``out_valid`` low during a core reset and until a plan with enabled bins has been strobed
     - :doc:`interface`, DAC bus
   * - ``in_credit`` and ``out_valid`` never unknown outside a core reset
     - :doc:`interface`, Ports
   * - ``out_data`` unchanged while ``out_valid`` is low, from the first sample after a core reset
     - :doc:`interface`, DAC bus
   * - Exactly 32 credits for every group within 300 cycles of each core reset
     - :doc:`interface`, Modulator bus
   * - No credit for a changed group from the strobe's cycle plus 2 to plus 8
     - :doc:`specification`, Regrouping and credits
   * - No credit that raises a group above 32, except in a group with a withheld sample, whose late
       sample is owed after the underflow
     - :doc:`specification`, Input buffer and credits
   * - Every group back at exactly 32 credits at the end of the case
     - every case ends with a swap to a plan without enabled bins
   * - ``overflow`` at the end set exactly when a ``no_credit`` sample was sent since the last
       commit (unless one went out while that commit was under way), and ``armed`` as the bench
       expects
     - :doc:`interface`, Registers
   * - ``ring_out_data`` and ``ring_out_frame`` low during a ring reset
     - :doc:`interface`, Resets
   * - ``ID`` reads ``32'h5346_4200 + TAPS`` with TAPS from 6 to 10
     - :doc:`interface`, Registers

A watchdog ends a run at 80,000 ``clk`` cycles (``+watchdog=N`` changes it), a ``DRAIN`` fails after
2,000 cycles without an output while samples are still expected, and polling of ``pending`` fails
after 100 reads.

Case files
----------

A run reads ``tests/cases/NAME.stim.hex`` and ``tests/cases/NAME.expect.hex``, where NAME is the run's
``+test`` argument unless ``+case`` names another. Both hold 64-bit words in hexadecimal, one a line,
after a comment line that names the generator. The opcode is in bits 63:60.

The eight-tap derivative ``sfb_t8`` has its own cases in ``tests/cases/t8``, and its runs name
them as ``+case=t8/NAME`` beside ``+test=NAME``. :doc:`model` (Cases, Eight taps) says how they
are generated.

.. list-table:: Stimulus words
   :header-rows: 1

   * - Opcode
     - Word
     - Fields and action
   * - 0
     - ``SAMPLE``
     - ``in_data`` in 23:0, ``in_bin`` in 29:24, ``in_superframe`` in 30. Bit 31 marks the sample
       whose latency is measured, bit 32 withholds it, bit 33 sends it without a credit, bit 34
       marks the first sample of a round. The release count of a withheld sample is 47:40 plus 256
       times 59:56, and a strobe sample carries the changed groups in 55:48.
   * - 1, 2
     - ``ENABLE_LO``, ``ENABLE_HI``
     - staged ``enabled[31:0]`` and ``enabled[63:32]`` in 31:0, written at the next commit
   * - 3
     - ``COMMIT``
     - ``divided`` in 7:0, bit 8 set when the plan must be refused. Samples before the word keep
       going while the ring works, and the later ones wait until the commit is done.
   * - 4
     - ``WAIT``
     - waits until every earlier sample has gone, then sends nothing for the cycles in 31:0
   * - 5
     - ``DRAIN``
     - waits until every earlier sample has gone and every expected sample of the section has been
       seen
   * - 6
     - ``CHECK_STATUS``
     - STATUS bits 8:0 in 8:0 and their mask in 24:16. The bench waits 64 cycles, so that two status
       transfers can pass, and then reads ``STATUS``. Samples already queued keep going meanwhile.
   * - 7
     - ``CORE_RESET``
     - ``rst_n`` low for the cycles in 15:0 from the word on. With bit 16 set the bench drives
       ``in_valid`` (bin 0, data 0) in the first cycle after the release, which the block must
       ignore. With bit 17 set the reset is instead a pulse in scan mode after the first output of
       a level-two round. With bit 18 also set it cuts the command transfer of the ``COMMIT`` that
       follows the word, the ns in 15:0 after the ring edge that samples bit 39 of the command
       frame.
   * - 8
     - ``RING_RESET``
     - ``ring_rst_n`` low for the ``ring_clk`` cycles in 15:0. With bit 16 set a read frame of
       ``STATUS`` starts in the first ``ring_clk`` cycle after the release, and its result is not
       used.
   * - F
     - ``END``
     - end of the case

.. list-table:: Expected words
   :header-rows: 1

   * - Opcode
     - Word
     - Meaning
   * - 0
     - sample
     - ``out_data`` in 31:0
   * - 1
     - section end
     - number of samples in the section in 31:0, at each core reset
   * - F
     - end
     - end of the expected samples

Runs
----

The twelve runs are given as ``+test=NAME``, and the sign-off flow adds ``+period_ns``. Three runs
add procedures of the bench to their case.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
     - What it checks beyond every sample and the checks above
   * - ``workload``
     - seven divided coarse bins with seven carriers each and a wide carrier, 448 level-two rounds
     - ``FIGURE window_cycles`` and ``FIGURE output_samples`` from output 200 to the last one, at
       least 4,000 cycles and at most two cycles a sample
   * - ``latency``
     - one node after a reset, with the last sample of its first round marked
     - ``FIGURE latency_cycles``, from the cycle that the marked sample is on the port to the first
       ``out_valid`` after it, at most 52
   * - ``swap_divide``
     - seven nodes as the first plan after a reset, sent in signal-time order, a regroup from wide
       carriers to divided coarse bins that starts two nodes and stops one, and a regroup from eight
       wide carriers that starts seven nodes at the minimum lead
     - no gap in ``out_valid`` across the swaps
   * - ``swap_merge``
     - a regroup that merges two nodes into wide carriers and changes a node's enable set
     - no gap in ``out_valid`` across the swap
   * - ``full_scale``
     - full-scale QPSK on a node and then on eight wide carriers
     - saturation at both levels, through the samples
   * - ``commit_rules``
     - one refused plan per legality rule, commits while armed, a strobe with no plan armed, a second
       strobe inside a swap, a commit during a swap
     - ``armed``, ``refused``, ``late_strobe`` and ``swap`` at each status read, plus the register
       checks and the sparse plans below
   * - ``underflow``
     - a withheld narrow sample and a withheld wide sample
     - ``underflow`` before and after each, exact samples after them, ``overflow`` clear
   * - ``overflow``
     - a 33rd sample into a full FIFO and samples for disabled bins
     - ``overflow`` after each
   * - ``core_reset``
     - a core reset in traffic with ``in_valid`` in the first cycle after it, then three core reset
       pulses in scan mode, each followed by a new plan
     - the four cut sections as prefixes, the last section in full, plus the pulses and the status
       sweep below
   * - ``ring_reset``
     - a ring reset in traffic with a frame in the first ring cycle after it, then a commit and a
       swap that starts a node
     - no break in the samples, plus the ring reset sweep below
   * - ``credit_window``
     - three regroups of four coarse bins, with strobes placed so that old credits of the changed
       groups are in flight
     - the credit window on ``in_credit``, never more than 32 credits, ``overflow`` clear
   * - ``random``
     - three random legal plans
     - every sample across two swaps

The sign-off command takes twelve runs of a bench at most, so a thirteenth run of the same bench
is given to it as an extra bench (``[[extra_bench]]``). Every level's configuration has it, and the
eight-tap ones run it with ``+case=t8/gaps``. The six-tap levels also run the status bench as an
extra bench, with ``+test=all +revision=0`` in ``signoff/sfb.toml`` and ``signoff/sfb_eco.toml``
and with ``+test=all +revision=1`` in ``signoff/sfb_m1.toml`` and ``signoff/sfb_eco_m1.toml``.
Extra benches count for coverage and the mutants, but not at a release.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
     - What it checks beyond every sample and the checks above
   * - ``gaps``
     - the workload's plan for 448 level-two rounds with other carriers, and three idle cycles
       after each bin's first two samples, so that the port register holds every enabled bin in
       cycles with no store
     - that the pointer gates step only on a store

Register checks in ``commit_rules``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before its case the run writes and reads back the staging registers (``DIVIDED`` reads only its low
byte), reads 0 from ``COMMAND`` and from addresses 6 and 7 after a write, and sends frames with hop 3,
5 and 15, which must pass with the hop decreased and change nothing. A write frame cut after 30 bits
must write nothing. It then holds the core in reset, writes a commit and a write to ``ENABLE_LO``
behind it. The write must be refused with ``write_refused`` set while ``pending`` is high, and the
commit must complete after the core comes out of reset.

Sparse plans in ``commit_rules``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After its case the run sends a program of its own through the same sender, in four starts from
a stopped level two, each ended by a swap to a plan without enabled bins. No model output exists
for these plans, so the samples are counted rather than compared. Every sample is read once, so
each level-two round gives 8 outputs.

.. list-table::
   :header-rows: 1

   * - Plan
     - What it shows
     - Outputs
   * - wide carrier on coarse bin 7 alone (120 samples)
     - level two takes its old rounds at the swap from the lowest coarse bin with a source, which is
       not coarse bin 0
     - 960
   * - nodes 1 and 6 with bins 0 and 7, wide carriers on coarse bins 2 and 5 (20 node rounds)
     - with the engine idle each node waits for its bin 7, which comes 4 cycles after its bin 0, and
       level two waits for the wide carrier of coarse bin 2, which comes 64 cycles after the rest
     - 1,280
   * - the same plan, with coarse bin 5's carrier last
     - level two waits for coarse bin 5
     - 1,280
   * - nodes 3 and 4 with bins 0 and 7, swapped to bins 1 and 6 of the same nodes (20 rounds each)
     - each node finishes its old rounds before it takes the new bins
     - 2,560

``underflow`` must stay clear in every start, the four must give exactly 6,080 outputs, and every
group must end with 32 credits.

Seven nodes at the minimum lead in ``swap_divide``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The case starts with a plan that divides coarse bins 0 to 6, each with its seven legal narrow
bins, and sends it in signal-time order: round 0 of every node, then round 1, and so on. Level
two must then wait until no node is ready. The case ends with a strobe from eight wide carriers
to the same plan, which starts seven nodes at once. The sender would keep the old FIFOs full, so
the case waits 188 cycles after the last old sample, and the old plan then holds exactly 20
level-two rounds at the strobe. It also waits 44 cycles after the strobe, so the last bin of the
new plan gets its first sample about 94 cycles after it. Both are the limits that the
specification sets for the modulator. The cycle estimate (:doc:`model`) gives 20 old rounds for
waits from 181 to 196 cycles, and the generator fails when the case leaves any other count.

Core reset pulses in ``core_reset``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After its first core reset the case gives three resets that bypass the reset synchronizer. For
each, ``scan_mode`` rises with ``scan_en`` low at a falling edge of ``clk``, ``rst_n`` goes low at a
later falling edge for a quarter of a period, and ``scan_mode`` falls four cycles after the pulse.
The pulse therefore lies between two rising edges, and only flops with an asynchronous reset see
it.

- The first comes after the first output of a level-two round, so the engine holds that round's
  results.
- The second and the third cut a commit's command transfer. In a simulation that watched the
  core's acknowledge, it was high from about 150 ns to 260 ns after the ring edge that samples bit
  39 of the command frame. The second pulse comes at 166 ns, before the ring has seen the
  acknowledge, and the third at 220 ns, after it.

The bench then checks what the specification asks after any core reset: ``out_valid`` low until a
new plan runs, 32 credits for every group within 300 cycles, ``STATUS`` cleared, and exact outputs
of the next plan, which runs node 0, so that a level-one result left over in the engine would show.
After a pulse that cuts a command, ``pending`` must fall with ``refused`` and ``write_refused``
clear. The core may do the cut command again, so the plan is either armed or the bench commits it
once more, and the bench holds the plan's samples back until the reset credits are counted. At
8.333 ns this revision repeats the command cut at 166 ns and not the one cut at 220 ns. The
specification gives no rule for ``in_valid`` near a release that the synchronizer does not delay,
so the bench sends nothing around the pulses.

A pulse aimed at a level-two round fails when no output comes within 64 cycles, and a pulse for a
command transfer fails when no ``COMMIT`` follows it before the end of the case.

Status sweep in ``core_reset``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

After its case the run gives twelve core resets of four cycles, each 3 cycles later than the one
before relative to the last status read. This spreads them over 33 cycles, more than one status
transfer takes with its two handshakes through two-stage synchronizers. ``in_valid`` stays high
(bin 0) through every reset and the first two cycles after it, which the block must ignore. In
alternate trials a sample for a disabled bin follows on the third edge after the release, so
``overflow`` changes right after each reset and a lost status word leaves the old value.
``STATUS`` must show the new value in two reads that take it about 1.5 us and 3.3 us after the
release.

Ring reset sweep in ``ring_reset``
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Before its case the run stages a plan that divides coarse bin 0 with bins 0 and 1 and enables the
wide bin 44, and then commits it 33 times. Each time the ring reset goes low for two ring cycles at
an offset from -11 ns to 245 ns, in steps of 8 ns, from the edge that samples bit 39 of the command
frame. After ``pending`` falls the plan must not be refused. When it is armed, a strobe on bin 0 and
a sample on bin 44 must be taken without ``overflow``, which shows that neither enable word was
cleared. A core reset then clears the plan for the next point. After the sweep the three staging
registers must still hold the plan. In the case that follows, each commit is also cut by a ring
reset (at 133, 21 and 197 ns). When it was armed, the strobe and the exact samples of the new plan
prove its content. Otherwise the bench commits again.

Design review
-------------

:doc:`design_review` lists the faults found in the plan. These runs cover the functional ones.

.. list-table::
   :header-rows: 1

   * - Fault
     - Runs
     - What the bench shows
   * - R1
     - ``commit_rules``
     - a plan with 8c+4 enabled in a divided bin is refused (the spectral part is a model test)
   * - R2
     - ``swap_divide``, ``swap_merge``, ``credit_window``, ``random``
     - no gap in ``out_valid`` and every sample exact across regroups in both directions
   * - R3
     - ``commit_rules``
     - ``late_strobe`` on a second strobe inside the swap, a commit held until the swap ends, samples
       exact
   * - R4
     - ``commit_rules``
     - each legality rule refused at commit, the armed plan kept
   * - R5
     - ``ring_reset``
     - the ring reset sweep, and commits cut by ring resets in traffic
   * - R6
     - ``core_reset``
     - the status sweep
   * - R7
     - ``full_scale``
     - exact samples where the IDFT and both levels saturate
   * - R8 to R11
     - none
     - timing, clock tree, cell count and floorplan are checked by the sign-off and the project's
       scripts
   * - S1
     - ``swap_divide``, ``latency``, ``credit_window``, ``commit_rules``
     - exact samples and no gap at regroups that start nodes (seven at once at the minimum lead),
       level two waiting for every source of the first plan after a reset (seven nodes sent in
       signal-time order among them), and a lone node waiting for its last bin
   * - S2
     - ``underflow``
     - exact samples after each withheld sample, ``overflow`` clear, 32 credits at the end
   * - S3
     - ``credit_window``
     - no changed-group credit from the strobe's cycle plus 2 to plus 8, counts never above 32,
       ``overflow`` clear
   * - S4
     - ``core_reset``
     - the status sweep
   * - R20
     - status bench, ``clear`` and ``transfer``
     - bits 5 and 9 equal in every read, with drops swept over the cycles after a clear and over
       the status words taken for a read
   * - R21
     - status bench, ``strobe``
     - a strobe sample that the armed plan stores sets neither bit, and one that it drops sets both
   * - R27
     - ``workload``, ``swap_divide``, ``swap_merge`` on ``sfb_150``, bank bench
     - every sample exact on the derivative's banks, and every input bank and both coarse banks
       driven alone and beside their neighbours (bank bench)

Results
-------

These are the runs in Verilator 5.046 on the RTL of this revision, built with ``-j 4`` and run on
one thread.

.. list-table::
   :header-rows: 1

   * - Run
     - ``clk`` cycles
     - Seconds
     - Result
   * - ``workload``
     - 9,379
     - 0.07
     - pass, window 6,768 cycles for 3,384 samples (2.0 cycles a sample)
   * - ``latency``
     - 4,954
     - 0.04
     - pass, 49 cycles
   * - ``swap_divide``
     - 16,689
     - 0.17
     - pass
   * - ``swap_merge``
     - 9,028
     - 0.07
     - pass
   * - ``full_scale``
     - 8,414
     - 0.06
     - pass
   * - ``commit_rules``
     - 36,492
     - 0.24
     - pass
   * - ``underflow``
     - 9,052
     - 0.08
     - pass
   * - ``overflow``
     - 6,408
     - 0.04
     - pass
   * - ``core_reset``
     - 20,936
     - 0.17
     - pass
   * - ``ring_reset``
     - 37,063
     - 0.21
     - pass, 16 of 33 sweep points armed (from 125 ns on), two of three case commits armed by
       the cut command
   * - ``credit_window``
     - 15,196
     - 0.11
     - pass
   * - ``random``
     - 12,734
     - 0.09
     - pass
   * - ``gaps`` (extra bench)
     - 9,657
     - 0.26
     - pass

The twelve runs take about 1.5 s together, and up to 2.3 s when the machine is busy. The four-state simulator gives the same results.

Running a run by hand
---------------------

From the project's root, with the RTL file list of the design and the bench files after it:

.. code-block:: sh

   verilator --binary --timing --timescale 1ns/1ps -DFUNCTIONAL -Irtl -j 4 \
       --top sfb_tb -Mdir build/tb/obj -f FILES.f tb/sfb_tb_pkg.sv tb/sfb_tb.sv
   build/tb/obj/Vsfb_tb +test=core_reset +period_ns=8.333

``FILES.f`` lists ``rtl/sfb_pkg.sv`` first, then the other RTL files and the kit's two-port SRAM
models (the 512x32 and 256x32 wrappers and the ideal behavioural core). The kit's cell models do not
build in either simulator, so the clock gate cell needs a functional model (a latch open while the
clock is low, and an AND gate). ``+case=NAME`` runs another case with the run's procedure,
``+max_failures=N`` goes on after the first failure, and ``+watchdog=N`` moves the watchdog. The same
files run in the four-state simulator with ``--top sfb_tb`` (see ``tools/``).

What is not checked
-------------------

- Nothing inside the block is observed. The swap's end, the leads, the due order and the scheduler's
  picks show only through ``STATUS``, the credits and the samples.
- Which phase of a transfer each point of the two reset sweeps hits is not observed. The offsets are
  spread over the transfer, and the ring clock drifts against ``clk``.
- Ring resets are swept over the command transfer only, not over the status transfer.
- The old lead at a strobe is set by the waits of a case and known from the cycle estimate. The
  bench does not see it.
- A strobe and a command that reach the core in the same cycle are not aimed at. A ring read of
  ``STATUS`` while a status word arrives is aimed at only by the status bench's ``transfer`` case,
  for bits 5 and 9.
- No run breaks the lead rule, so level two never reads an unwritten coarse sample, and the coarse
  buffer's deficit handling is not exercised.
- TAPS other than 6 and 8, and clock periods other than 8.333 ns, are not run by the sign-off
  lists. The bench itself passed at 10 ns on four runs.
- Scan is held off apart from the pulses of ``core_reset``. The scan chains are checked by the
  project's shift simulation.
- One mutant survives: ``u_ring.core_command_acknowledge_q`` without its reset. A core reset also
  clears the request synchronizer, so the stale acknowledge lasts one clock edge, and its only
  visible effect is whether a cut command is done again, which the specification allows either way.
- Two mutants in the new clock gates survive the twelve runs: ``store`` stuck at 1 in the enable
  of the pointer gates of bins 15 and 33 (``u_input.g_bin[15].u_pointer_gate``,
  ``u_input.g_bin[33].u_pointer_gate``). In the twelve runs the port register holds bin 15 or 33
  only in cycles in which a sample of that bin is stored, so the stuck term never adds a pointer
  step, and the clock gate check counts pulses on the same workload. The ``gaps`` run catches
  both (sign-off's mutants check with the extra bench, 30 of 30 and 19 of 20). A release run
  counts the twelve runs alone, and there they stand as survivors (29 of 30 and 18 of 20, above
  the bars).
- The twelve runs never read ``STATUS`` bit 9 or bits 31:28, and a release counts them alone. Only
  the status bench, an extra bench, checks the two fields. No mutant of the present draw fell in
  the new logic, but one drawn there in a later draw could survive the runs that a release counts.
- The status bench cannot show that ``STATUS`` reads 0 after a ring reset while the core runs,
  because a new status word reaches the ring before a read's bit 7 is sampled. It shows this with
  the core held in reset.
- On an earlier draft of the scheduler's gates, with another draw of mutants, the floor test
  ``backlog_q != -DEFICIT_LIMIT`` stuck true in the enable of ``g_node[1].u_backlog_gate``
  survived. Killing it takes a run in which level two keeps claiming a coarse bin that level one
  leaves empty for about 31 rounds. No run does that (see the lead rule above).

Scan and reset checks
---------------------

Two short benches run in the four-state simulator from an unknown state, with the kit's cell and
SRAM models for netlists (see ``tools/``).

``make scan-shift`` writes the netlist of the scan-stitched layout (``SCAN_STAGE``, default
``scan_stitch``) and shifts every chain at once with ``scan_en`` and ``scan_mode`` high and both
clocks at 50 ns. Each chain receives a marker that names it and then 0011 repeated. A chain passes
when its marker leaves ``scan_out`` after exactly the number of edges of its own clock that the
chain report gives, and every bit after it matches.

``make xcheck-rtl`` and ``make xcheck-netlist`` hold both resets low from time zero with every input
known, release them, and run about 1,700 ``clk`` cycles with idle inputs and five ring frames.
``in_credit``, ``out_valid``, ``out_data``, ``ring_out_data``, ``ring_out_frame`` and ``scan_out``
must be known from the second edge of their clock after the release.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - Scan shift, stitched layout
     - seven chains of 599 flops on ``clk`` and one of 140 on ``ring_clk``, as reported, no bit wrong
   * - Reset check, RTL and synthesized netlist
     - no unknown output
   * - Reset check, routed layout
     - no unknown output, since every chain now ends on a flop with a reset (before that change,
       ``scan_out[7:2]`` stayed unknown outside shift)
   * - Scan shift and reset check, ECO layout
     - as for the routed base layout: the ECO moves 33 port buffers and changes no chain

``make eco-checks`` runs both benches on the ECO layout's netlist, with ``CHECKS_LAYOUT`` set to
the ECO's build folder. ``make test-scan-shift-fails`` and ``make test-xcheck-fails`` show the checks rejecting a chain tied
to a constant, a chain report one flop short, and an output forced unknown.

Clock gate check
----------------

Release 1.1 adds clock gates in two sets. The first set is in the input buffer and the output
stage. The second set is in the eleven SRAM wrappers, the coarse buffer, the IDFT, the scheduler,
the credit unit and the ring. ``make gate-check`` runs the workload
(``+test=workload +case=workload +gates=tests/cases/workload.gates.hex +period_ns=8.333``) on the RTL in the four-state simulator with
the checker ``tb/sfb_gate_check.sv`` bound into ``woad_sfb``, and with the clock gate cell as a
functional model (``tb/sg13g2_slgcp_1.v``, a latch open while the clock is low and an AND gate). The
bench itself is unchanged. Each level runs its own workload at its own tap count, in a folder of its
own. ``make DESIGN=sfb_t8 gate-check`` runs ``+case=t8/workload`` on the RTL at 8 taps, holds it to
``tests/cases/t8/workload.gates.hex`` and writes into ``build/gate-check-sfb_t8``. Its results are
in the section on the eight-tap derivative below.

``make DESIGN=sfb_150 gate-check`` runs the base workload (``+case=workload``) on the RTL with
``SFB_BANKS_256``, where the checker lists the write, read and capture gates of eight input banks
(``u_input.g_bank[0..7]``, bank ``bin >> 3``) and two coarse banks (``u_coarse.g_bank[0..1]``, bank
``coarse >> 2``). The level names its own gates file, ``tests/cases/b256/workload.gates.hex``,
written by ``python3 model/gate_loads.py --banks-256 --out tests/cases/b256`` (``GATE_LOADS_sfb_150``
and ``GATE_OPTIONS_sfb_150`` in the Makefile). That file keeps the released layout and adds words
only where the released files have none: the bank counts at ``@00e`` (8) and ``@00f`` (2), the
reads of input banks 0 to 7 at ``@018`` to ``@01f`` after their writes at ``@010`` to ``@017``, and
the writes and reads of coarse banks 0 and 1 at ``@200`` to ``@203``, after the plans' words. The
released files' coarse counts at ``@007`` and ``@008`` are there too, as totals. A file of the other
organization fails the check: the released RTL against the 256-word file gives
``GATES FAIL the gates file is for 8 input and 2 coarse banks, the design has 4 and 1``.

The checker counts the rising edges of each gate's ``gated_clk`` while ``scan_en`` is low, from the
first release of the core's synchronized reset on and while it is high. Gates whose enables are
high in reset (the credit unit's sent gate, whose groups are loaded with credits by the reset)
pulse until that release, which loads nothing, since their registers are held in reset. An unknown gated clock is a fault. At the end of
the run it compares the counts with the loads that ``model/gate_loads.py`` writes from the
workload's stimulus and the reference model into ``tests/cases/workload.gates.hex``. It prints one
line for each gate group, a ``GATES FAIL`` line for each gate or bin that differs, and a last line
``GATES PASS`` or ``GATES FAIL``, and it calls ``$error`` on a mismatch. Each group's line says
which terms of its expected count come from the model and which from the design. The target passes
only when the run exits with 0 and prints both ``BENCH PASS`` and ``GATES PASS``. It first writes
the gates file again and fails when it differs from the committed one. The gates are listed one a
line in the checker. A listed gate that the RTL lacks stops the build, and the simulator names the
missing instance.

First set
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Gate
     - Pulses expected on the workload
     - Source
   * - ``u_input.u_port_gate``
     - one for each sample that the modulator offers, 3,193 with the closing strobe
     - stimulus, exact
   * - ``u_input.g_bin[b].u_pointer_gate``
     - the samples stored into bin b, 56 for each of the 49 narrow bins, 448 for bin 28 and none
       for the other 14 bins
     - model, exact
   * - ``u_input.g_bin[b].u_fill_gate``
     - the writes plus the claims of bin b, less twice the cycles in which both fall together
     - writes and claims from the model, the coincident cycles from the design
   * - ``u_output.u_data_gate``
     - one for each composite sample on the DAC bus, 3,584
     - model, exact
   * - ``u_output.u_delay_gate``
     - one for each level-two result, eight for each of the 448 level-two rounds, 3,584
     - model, exact

The model works in signal time, so it gives each bin's writes and claims but not the cycles in which
a write and a claim of the same bin fall together. The checker counts those cycles from the input
buffer's own events, ``fill_up[b]`` (a sample accepted into the bin) and ``fill_down[b]`` (a claim
that changes its count). It also counts the writes and claims themselves and holds them bin by bin
to the model's, which shows that it reads the right events. A claim in the model is a level-one round
of the bin's node or a level-two read of a wide bin. The workload has no underflow, so the model
gives no underflowed claim, and an extra claim in the design would fail the comparison of claims.

Second set
~~~~~~~~~~

A round here is a round of either level. The model gives each node's level-one rounds and the
level-two rounds for each plan in turn, and the generator derives the counts below from these, from
the plans and from the stimulus. A node's phase counts its rounds from the plan that starts it,
modulo the taps, as the model restarts its history there, and each round writes its eight branch
samples into the tap bank of its phase.

.. list-table::
   :header-rows: 1

   * - Gate
     - Pulses expected
     - Source
   * - ``u_input.g_bank[k].u_ram.u_write_gate``
     - the samples stored into the 16 bins of bank k
     - model, exact
   * - ``u_input.g_bank[k].u_ram.u_read_gate`` and ``u_capture_gate``
     - the claims of the 16 bins of bank k
     - model, exact without underflow
   * - ``u_coarse.u_ram.u_write_gate``
     - eight for each level-one round
     - model, exact
   * - ``u_coarse.u_ram.u_read_gate`` and ``u_capture_gate``
     - the level-two rounds of each plan times the coarse bins that a node feeds in it
     - model, exact without underflow
   * - ``u_engine.g_tap[s].u_ram.u_write_gate``
     - eight for each round whose phase is s
     - model, exact
   * - ``u_engine.g_tap[s].u_ram.u_read_gate`` and ``u_capture_gate``
     - eight for each round
     - model, exact
   * - ``u_input.u_round_gate``, ``u_coarse.u_round_gate``, ``u_idft.u_round_gate``,
       ``u_idft.u_pending_gate`` and ``u_scheduler.u_round_gate``
     - one for each round
     - model, exact
   * - ``u_scheduler.u_after_last_gate``
     - one for each level-one round
     - model, exact
   * - ``u_scheduler.u_credit.u_changed_gate``
     - one for each strobe that acts
     - model, exact
   * - ``u_scheduler.g_node[c].u_backlog_gate``
     - node c's level-one rounds plus the level-two rounds that read coarse bin c, less the
       level-two claims at the backlog floor
     - model, with the claims at the floor from the design
   * - ``u_scheduler.u_level2_gate``
     - one for each strobe that acts, plus the level-two rounds of each plan that a strobe ends,
       less those that the design claimed from that plan before the strobe acted
     - model, with the claims before each strobe from the design
   * - ``u_scheduler.g_node[c].u_rounds_gate``
     - the same with node c's level-one rounds
     - model, with the claims before each strobe from the design
   * - ``u_scheduler.u_credit.u_sent_gate``
     - 32 credits for each group after the reset plus one for each level-one round and each
       level-two read of a wide bin, less the credits that the design drops at a regrouping strobe,
       suppresses as old reads of a regrouped group or still holds at the end
     - model, with the lost and held credits from the design
   * - ``u_ring.u_divided_gate``
     - one for each commit word, since the bench writes the divided mask once for each commit
     - stimulus, exact

Three gates depend on the cycles in which rounds start, which the model does not give. A strobe
loads the old rounds still to come into ``level2_rounds_q`` and each node's ``old_rounds_q``, and
the gate then pulses once for each of them. The model gives all rounds of the plan that the strobe
ends but not how many the design claimed before it. The checker counts these claims from the
scheduler's own events, a level-two claim (``claim_level2``) while ``level2_old_q`` is low and a
level-one claim of node c (``claimed_now[c]``) while ``node_old[c]`` is low, each for the plan in
force, with a claim in the strobe's own cycle counted before it. A design that loads a wrong count of
old rounds then gives a pulse count that differs from the model's. The credit gate depends on
credits that the design drops at a strobe that regroups a group, and on old reads whose credits it
suppresses, both of which depend on timing. The checker counts these from the credit unit's
``dropped``, ``pending_q``, ``returned``, ``credit_old`` and ``changed_q``. It also counts the
credits returned by reads (``credit_valid``) and the strobes that act (``strobe_acts``) and holds
them to the model's, which shows that it reads the right events. A claim at the backlog floor
would only follow an underflow of the coarse buffer, and the checker counts those too.

The SRAM read counts hold only without underflow, since a starved claim reads zero without an
access. The generator refuses a case with a core reset or a withheld sample, whose writes and claims
it does not count. The model tests check that it writes the committed file, that the counts agree
with each other and that it refuses such cases. The check counts pulses but does not check in which
cycle a gate pulses, so a capture gate that pulsed in the cycle of its read would still pass.

No gate is held to its own enable alone, but two groups come close, and we list them as the weak
points of the check.

- The level-two gate and the eight node-rounds gates. Their old rounds after a strobe are the
  model's rounds of the plan less a count that the checker takes from the design's claims, so the
  split of a plan's rounds around the strobe is the design's. On the workload every level-one round
  comes before the closing strobe, so each node's old rounds were zero, and only the level-two gate
  tried this formula with a count other than zero (32 old rounds).
- The credit sent gate. Its lost and held credits come from the design. They were zero on the
  workload, so its count there is the model's alone.

Failing cases
~~~~~~~~~~~~~

``make test-gate-check-fails`` copies the RTL into the level's gate check folder (``build/gate-check``
for ``sfb``) four times and ties high one
gate enable in each copy. The tied gates are the fill gate of bin 4, which the workload never
enables, the port gate, the write gate of input bank 2 and the scheduler's ``u_after_last_gate``. The bank tie adds a
parameter to the wrapper in its copy and sets it in bank 2 alone. None of these changes alters a
sample. Each run must still give ``BENCH PASS``, and must end with ``GATES FAIL`` and a nonzero exit,
with the lines of ``tests/cases/gates/expected_faults.txt`` for its gate and no other fault. The
target also runs the unchanged RTL, which must pass. For ``sfb_150`` the tied bank is input bank 6,
of the eight 256-word banks (``GATE_TIED_BANK_sfb_150``), and the expected faults are in
``tests/cases/gates/expected_faults_b256.txt``. A fill gate of an enabled bin is not used, because the bench itself then
fails. With bin 17 tied high it gave a wrong sample at cycle 1,733.

Results
~~~~~~~

These are the runs of the checker on the RTL of the commit that adds ``u_input.u_round_gate``.
Each run took about 4 s.

.. list-table::
   :header-rows: 1

   * - Gate group
     - Pulses counted
     - Pulses expected
   * - port
     - 3,193
     - 3,193
   * - data
     - 3,584
     - 3,584
   * - delay
     - 3,584
     - 3,584
   * - pointer, 64 bins
     - 3,192
     - 3,192, no bin differs
   * - fill, 64 bins
     - 6,330
     - 3,192 writes plus 3,192 claims less twice 27 coincident cycles, no bin differs
   * - fill events
     - 3,192 writes and 3,192 claims
     - the same, no bin differs
   * - input bank writes, 4 gates
     - 3,192
     - 3,192 (784, 840, 784 and 784), no gate differs
   * - input bank reads and captures, 4 gates each
     - 3,192 each
     - 3,192 claims, no gate differs
   * - coarse buffer write
     - 3,136
     - 3,136, eight for each of 392 level-one rounds
   * - coarse buffer read and capture
     - 3,136 each
     - 3,136, seven coarse bins fed by a node in each of 448 level-two rounds
   * - tap bank writes, 6 gates
     - 6,720
     - 6,720 (1,160, 1,160, 1,104, 1,104, 1,096 and 1,096), no gate differs
   * - tap bank reads and captures, 6 gates each
     - 40,320 each
     - 6,720 for each gate, eight for each of 840 rounds
   * - input round, coarse round, IDFT round, IDFT pending and scheduler round
     - 840 each
     - 840 rounds
   * - after last
     - 392
     - 392 level-one rounds
   * - level two
     - 34
     - 2 strobes plus 448 level-two rounds less 416 claimed before the closing strobe
   * - node rounds, 8 gates
     - 16
     - 2 strobes for each node, no old rounds, no gate differs
   * - backlog, 8 gates
     - 3,528
     - 392 level-one rounds plus 3,136 level-two claims of node-fed coarse bins, none at the floor
   * - credit changed
     - 2
     - 2 strobes
   * - credit sent
     - 1,096
     - 1,096, 256 after the reset and 840 returned by reads, none lost or held
   * - ring divided
     - 2
     - 2 commit words
   * - scheduler and credit events
     - 2 strobes, 840 credits returned
     - the same

In the failing case the tied gates gave 9,368 pulses each, one in every cycle after the core's
reset, against 0 for the fill gate of bin 4, 3,193 for the port gate, 784 for the write gate of
bank 2 and 392 for the after-last gate. The bench passed in all four runs, and the unchanged RTL
passed.

The check failed twice on the RTL while it was written. On the first commit with the first set of
gates, every fill gate gave two pulses more than expected (6,458 in all), in the two cycles in which
the core reset outlasts the port's, when the check still counted from the port's reset. The fill
gate now stays shut in reset once its count is at the reset value. Later the credit unit's sent
gate gave 1,098 pulses for 1,096 credits, both extra pulses in the same two cycles. Its registers
are held in reset there, so the check now counts from the core's synchronized reset. The first
set's files also build in Verilator 5.046 and gave the same counts, in a run by hand. We have not
run the second set in Verilator.

Eight-tap derivative
--------------------

``sfb_t8`` is the same RTL with TAPS = 8, which its design file selects with the define
``SFB_TAPS``. Every run below read ``ID`` as ``32'h5346_4208``. The twelve runs and the ``gaps``
run read the eight-tap cases (:doc:`model`, Cases).

Bench, coverage and mutants
~~~~~~~~~~~~~~~~~~~~~~~~~~~

We ran the sign-off command's checks of the sources on both levels, the released one to confirm
that nothing moved.

.. code-block:: sh

   signoff run signoff/sfb_t8.toml --only lock,design,bench,coverage,mutants --out build/signoff-t8-func
   signoff run signoff/sfb.toml --only lock,design,bench,coverage,mutants --out build/signoff-sfb-func

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - ``sfb_t8``
     - ``sfb``
   * - Lock, design file, bench
     - pass
     - pass
     - pass
   * - Coverage, lines
     - 90%
     - 99.8% (927 of 929) with the exclusion below, 85.1% (927 of 1,089) without
     - 99.7% (911 of 914)
   * - Coverage, branches
     - 90%
     - 99.2% (377 of 380) with the exclusion below, 70.1% (377 of 538) without
     - 98.9% (361 of 365)
   * - Mutants caught, with the ``gaps`` run
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 19 of 20
     - 30 of 30, 19 of 20
   * - Mutants caught, the twelve runs alone
     - the same at a release
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
   * - Time of the run
     -
     - 148 s
     - 158 s

The twelve runs of the derivative passed with the same ``clk`` cycles as at six taps (see Results
above), with a latency of 46 cycles and a window of 6,768 cycles for 3,384 samples. The ``gaps`` run
passed with 9,657 cycles. The released level gave the figures of release 1.1 again.

Without an exclusion the derivative's coverage fails because of the coefficient table. Of its 162 unreached lines and
161 unreached branches, 160 lines and 158 branches are in the table's case statement: the arms for
9 and 10 taps, the table's last default and the default of the 8-tap arm. TAPS is a parameter, so no
run can reach them. The sign-off command leaves out code that constants switch off, but at 8 taps
it leaves out the arms before the 8-tap arm and none after it (112 points in all), while at 6 taps
it leaves out every arm after the first (285 points in all). Every other point that the derivative
leaves unreached is one that the six-tap level leaves too.

``signoff/sfb_t8.toml`` therefore excludes the arms for 9 and 10 taps and the defaults alone
(``9: begin``, ``10: begin``, ``7'd`` and ``default: value = '0;``), 158 of the 683 points of
``sfb_engine``, with the reason written there. The coverage check matches the code's text, which
holds no comments, so the generator (``model/coefficients.py``) writes the indexes of those two arms
as 7-bit literals, which no other line has. The 64 index lines of the 8-tap arm thus stay counted,
and every one of them is covered. With the exclusion the twelve runs reach 99.8% of the lines (927
of 929) and 99.2% of the branches (377 of 380), in a run of the coverage check alone. The points
left unreached are lines 415 and 416 of ``rtl/sfb_scheduler.sv`` and the branches at
``rtl/sfb_idft.sv:118``, ``rtl/sfb_ring.sv:62`` and ``rtl/sfb_scheduler.sv:415``, none of them in
the table.

The whole sign-off runs 13 and 14 were made with the earlier exclusion, which named every ``value
=`` line of the table (222 points, the covered 8-tap arm among them), and gave 99.8% and 99.1%.
``signoff/sfb_t8_eco.toml`` still holds that earlier exclusion.

The mutant draw of the derivative differs from the six-tap draw in one mutant, which sits in the
coefficient table, and both levels give every mutant the same verdict. These survive:

- ``u_ring.core_command_acknowledge_q`` without its reset survives every run, for the reason given
  in What is not checked.
- ``store`` stuck at 1 in the enable of ``u_input.g_bin[15].u_pointer_gate`` and of
  ``u_input.g_bin[33].u_pointer_gate`` survive the twelve runs, and the ``gaps`` run catches both,
  as at six taps.

No new test was needed for the derivative's mutants.

Clock gate check at eight taps
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make DESIGN=sfb_t8 gate-check test-gate-check-fails`` passed. Every gate group passed, and each
count is the six-tap one (see Results of the clock gate check) except those of the tap banks, of
which the derivative has eight.

.. list-table::
   :header-rows: 1

   * - Gate group
     - Pulses counted
     - Pulses expected
   * - tap bank writes, 8 gates
     - 6,720
     - 6,720 (840 each), no gate differs
   * - tap bank reads and captures, 8 gates each
     - 53,760 each
     - 6,720 for each gate, eight for each of 840 rounds

The four tied gates failed as at six taps, each for its expected lines alone, and the unchanged RTL
passed.

.. list-table::
   :header-rows: 1

   * - Tied gate
     - Failure
   * - fill gate of bin 4
     - 9,368 pulses, 0 expected
   * - port gate
     - 9,368 pulses, 3,193 expected
   * - write gate of input bank 2
     - 9,368 pulses, 784 expected
   * - after-last gate
     - 9,368 pulses, 392 expected

No expected line depends on the taps, so both levels share the expected faults. Each run took 3.1 to
4.0 s. With the six-tap gates file in place of the eight-tap one, ``make DESIGN=sfb_t8 gate-check``
stopped before the simulation, as the file is not what the generator writes at 8 taps.

The four-state reset check of the RTL at 8 taps passed with no unknown output, and its first ring
frame returned ``ID`` as ``32'h5346_4208``. We ran it with
``make DESIGN=sfb_t8 CHECKS=build/checks-t8 xcheck-rtl``.

Metal revisions
---------------

The metal revisions ``sfb_m1`` and ``sfb_eco_m1`` add ``STATUS`` bit 9 (``disabled_drop``) and the
metal revision in bits 31:28 (:doc:`specification`, Metal revisions, and :doc:`interface`,
Registers). ``rtl/`` stays the RTL of the base revisions. ``make rtl-m1`` applies
``eco/status_drop.patch`` to a copy of it in ``build/sfb_m1/rtl`` and stops when a hunk does not
apply exactly. The design file ``designs/sfb_m1.json``, which the sign-off configurations of both
revisions name, lists that copy and keeps the locked bench with its twelve runs.

Locked bench on the patched RTL
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The locked bench reads only bits 8:0 of ``STATUS``, the ``ID`` register and addresses 6 and 7, so it
runs unchanged on the patched RTL. We ran the sign-off command's checks of the sources on it.

.. code-block:: sh

   signoff run signoff/sfb_m1.toml --only lock,design,bench,coverage,mutants

The bench passed all 16 items, the twelve runs and the ``gaps`` run among them. The figures below
were taken before the status bench was added as an extra bench, so they count the locked bench and
the ``gaps`` run alone.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - ``sfb_m1``
   * - Lock, design file, bench
     - pass
     - pass
   * - Coverage, lines
     - 90%
     - 99.7% (917 of 920)
   * - Coverage, branches
     - 90%
     - 98.9% (361 of 365)
   * - Mutants caught, with the ``gaps`` run
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 19 of 20
   * - Mutants caught, the twelve runs alone
     - the same at a release
     - 29 of 30, 18 of 20

With the ``gaps`` run the one mutant that survives in control logic is
``u_ring.core_command_acknowledge_q`` without its reset, as in the base (see What is not checked).

Status bench
~~~~~~~~~~~~

``tb/sfb_status_tb.sv`` (module ``sfb_status_tb``) checks the two new fields. It was written from
the specification by someone other than the author of the patch. It imports ``tb/sfb_tb_pkg.sv``,
has its own ring master and drives the block at its ports only. Each case starts with a core reset,
which leaves every bin disabled, and no plan of the bench enables bin 9. Every plan divides group 0
and never sends a sample to all of its enabled bins, so level two never starts and the FIFOs keep
what they are sent.

.. list-table::
   :header-rows: 1

   * - Plusarg
     - Meaning
   * - ``+revision=0`` or ``+revision=1``
     - the revision expected, required
   * - ``+test=NAME`` or ``+test=all``
     - one case, or every case in the order of the table below (the default)
   * - ``+timeout=N``
     - watchdog in ``clk`` cycles, 250,000 by default

Every read of ``STATUS`` must show the revision in bits 31:28, zeros in bits 27:10 and no unknown
bit. In revision 0 bit 9 must read 0 always. While every drop since the last clear or core reset
was for a disabled bin, bit 9 must equal bit 5 in every read. A run passes when its last line is
``BENCH PASS``, and each failed check prints ``BENCH FAIL`` with the case's name.

.. list-table::
   :header-rows: 1

   * - Case
     - What it drives
     - What it checks
   * - ``drop``
     - a sample for disabled bin 9, then a 33rd sample into the full FIFO of an enabled bin, then
       a sample for a bin that the active plan disables
     - bits 5 and 9 set by the disabled bin, bit 5 alone by the full FIFO
   * - ``sticky``
     - a drop, four reads, a commit without clear, a stored strobe sample and a second drop
     - both bits stay set throughout
   * - ``clear``
     - a clear after a drop, a commit with clear, and a drop swept from 0 to 30 ``clk`` cycles after
       the ring edge that samples bit 39 of a clear's frame
     - both bits cleared by a clear, bits 5 and 9 equal in every trial, and a drop that meets the
       clear in the same cycle keeps both set
   * - ``transfer``
     - a drop swept from 10 to 76 ``clk`` cycles against a ``STATUS`` read, so that some status
       words are taken just after the drop
     - bits 5 and 9 equal in every read, both set in the read that follows
   * - ``strobe``
     - a strobe sample for a bin that the armed plan enables and the old plan disables, and one for
       a bin that the armed plan disables
     - the first stored with neither bit set (its FIFO then takes 31 more), the second dropped with
       both set
   * - ``resets``
     - a ring reset alone, a ring reset while the core is held in reset, and a core reset alone
     - the ring reset alone keeps both bits, the ring reset with the core held clears the ring's
       copy until the core is released, and the core reset clears both
   * - ``first_access``
     - ``in_valid`` through a core reset up to the second edge after its release, a sample at the
       first cycle allowed after it, and ring frames at the second and third ``ring_clk`` edges
       after a ring reset's release
     - the early samples ignored, the first allowed sample dropped with both bits set, the frame at
       the second edge one bit short, and the read at the first allowed edge returned with bits 6:0
       either 0 or those of the drop

The clear and transfer sweeps fail unless they see both outcomes, which shows that they span the
event they aim at.

Some results depend on the bench's own choices.

- After a ring reset ``pending`` reads 1 until two status words have arrived, so bits 8:0 read
  0x100 there.
- The full-FIFO drop sends a sample without a credit on purpose, since a modulator would never send
  it.
- The clocks run at 8.340 and 40.032 ns, so that the phase of the two repeats from trial to trial.
  Both are within the sign-off's 1%.

Results of the status bench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make status-bench`` runs the bench in the simulator on the base RTL as revision 0 and on the
patched copy as revision 1. Both runs passed every case, with 281 reads of ``STATUS`` in 101,982
``clk`` cycles, in about 6 s of wall time. ``make test-status-bench-fails`` runs it on the base RTL
as revision 1 and requires failures of bit 9 and of bits 31:28 in every case and no other failure.
It gave 185 failures of bit 9 and 281 of bits 31:28.

.. list-table::
   :header-rows: 1

   * - Case
     - Reads of ``STATUS``
     - Revisions 0 and 1
     - Failures, base RTL as revision 1
   * - ``drop``
     - 12
     - pass
     - 15
   * - ``sticky``
     - 10
     - pass
     - 20
   * - ``clear``
     - 100
     - pass, 14 drops cleared and 17 kept, the first kept at 14 cycles
     - 156
   * - ``transfer``
     - 135
     - pass, 40 reads showed the drop and 27 did not yet
     - 242
   * - ``strobe``
     - 10
     - pass
     - 11
   * - ``resets``
     - 9
     - pass
     - 14
   * - ``first_access``
     - 5
     - pass
     - 8

We also ran the bench in Verilator as the sign-off command runs benches. Each case took about 0.1 to
0.5 s and the ``all`` run 1.1 s. It builds as in Running a run by hand, with ``--top sfb_status_tb``
and ``tb/sfb_tb_pkg.sv tb/sfb_status_tb.sv``, and for revision 1 with the files and include folder
of ``build/sfb_m1/rtl``.

To see that the bench finds faults in the new logic, we ran it in the simulator on six faulty
copies of the patch, and it failed on each:

- bit 9 registered one cycle after bit 5
- a clear that wins over an event in the same cycle
- the active plan deciding every drop, strobe samples included
- bit 9 set by full-FIFO drops
- the ring's copy of bit 9 not cleared by a ring reset
- bit 9 not cleared by a core reset

CI runs ``ci-m1`` (``make rtl-m1``, then the lock, design file and bench checks of
``signoff/sfb_m1.toml``), ``status-bench`` and ``test-status-bench-fails``.

Speed grade
-----------

The speed grade ``sfb_135`` is the base's RTL at 7.407 ns, with no define of its own, so its
design file ``designs/sfb_135.json`` lists the base's RTL, the locked bench with its twelve runs and
the base's cases in ``tests/cases``, and differs from ``design.json`` only in the clock's period.
Its sign-off configuration takes the ``gaps`` run and the status bench as extra benches, as
``sfb`` does. The bench counts cycles, so the period changes none of its checks, and the power
check runs the workload at the grade's period.

The whole sign-off run of ``sfb_135`` (run 23) gave:

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - ``sfb_135``
   * - Bench
     - every run passes
     - 16 of 16 items, latency 46 cycles, 6,768 cycles for 3,384 samples
   * - Coverage, lines and branches
     - 90% each
     - 99.7% and 98.9% (911 of 914 lines, 361 of 365 branches)
   * - Mutants, all and control
     - 85% and 70%, at a release 26 of 30 and 14 of 20
     - 30 of 30 and 19 of 20 with the extra benches, 29 of 30 and 18 of 20 with the twelve runs
   * - Netlist simulation
     - every run passes
     - 24 of 24 items

The survivors are those of ``sfb``: the two pointer-gate mutants that only the ``gaps`` run
catches, and ``u_ring.core_command_acknowledge_q`` without its reset. The project's own checks of
the grade's routed netlist passed too: scan shift through the eight chains, the four-state checks,
and the clock gate check on the base's gates file. CI runs the grade's lock, design file and bench
checks (``g135-ci-signoff``); its coverage and mutants are those of the same RTL and bench, which
``ci-signoff`` judges on ``sfb``.

150 MHz derivative
------------------

The derivative ``sfb_150`` is the six-tap RTL at 6.666 ns with the define ``SFB_BANKS_256``, which
puts the input bins in eight 256-word banks and the coarse buffer in two (:doc:`specification`,
150 MHz derivative). Input bank ``bin[5:3]`` holds bins 8g to 8g+7, and coarse bank ``coarse[2]``
holds coarse bins 0 to 3 or 4 to 7. Its design file ``designs/sfb_150.json`` lists the locked
bench with its twelve runs and the six-tap cases in ``tests/cases``. Its sign-off configuration
takes the ``gaps`` run and the status bench as extra benches, as ``sfb`` does, and adds a bank
bench.

Bank bench
~~~~~~~~~~

The bank bench is the testbench ``sfb_tb`` on two cases that ``model/gen_bank_cases.py`` writes
into ``tests/cases/banks`` from the generator's own plans, model and cycle estimate. Each
composite sample is compared with the model, as in every case.

.. list-table::
   :header-rows: 1

   * - Run
     - What it drives
     - Cycles
   * - ``+test=banks_rotate +case=banks/rotate``
     - eight plans of one superframe each, in which the wide carrier walks from group 0 to group 7
       and the other seven groups run as nodes with their seven legal bins, so every swap
       regroups two neighbouring banks
     - 30,220
   * - ``+test=banks_alone +case=banks/alone``
     - each group in turn as the only node, so each input bank and each coarse bank carries
       samples alone, and then eight wide carriers, so level two reads the eight input banks in
       consecutive cycles
     - 33,592

The two runs check 13,824 and 15,552 outputs. Between them every bin of every input bank is
enabled, and both coarse banks hold nodes. The bench stays at the ports of ``woad_sfb``, as a
sign-off bench must, so it does not see the bank traffic itself. The rules of one read, and at
most one input-bank and one coarse-bank write, a cycle, and each bin's samples in its own bank are
checked only through the outputs that they produce.

Results
~~~~~~~

We ran the sign-off command's lock, design file, bench, coverage and mutants checks of
``sfb_150``, once with the two earlier extra benches and once with the bank bench added.

.. list-table::
   :header-rows: 1

   * - Check
     - Bar
     - ``sfb_150``
   * - Bench
     - every run passes
     - 16 of 16 items, latency 46 cycles, 6,768 cycles for 3,384 samples
   * - Coverage, lines and branches
     - 90% each
     - 99.7% and 98.9% (920 of 923 lines, 363 of 367 branches), the same with the twelve runs
       alone and with every extra bench
   * - Mutants, all and control
     - 85% and 70%, at a release 26 of 30 and 14 of 20
     - 28 of 30 and 18 of 20 with the twelve runs, 29 of 30 and 19 of 20 with the extra benches

The bank bench changes neither figure, and the draw and every verdict are the same with and
without it. These mutants survive:

- ``backlog_q != -8'(DEFICIT_LIMIT)`` stuck at 1 in the enable of node 1's backlog gate
  (``rtl/sfb_scheduler.sv``, line 482), which no run kills (see What is not checked).
- ``u_ring.core_command_acknowledge_q`` without its reset, the survivor of ``sfb`` and
  ``sfb_135``.
- ``store`` stuck at 1 in the pointer gates of bins 15 and 33. Both survive the twelve runs alone,
  and the ``gaps`` run catches both.

Bank-select mutants
~~~~~~~~~~~~~~~~~~~

Two mutants of the draw fall in the bank select or in the wrappers that serve it.
``u_coarse.g_bank[0].u_ram.write_address[4]`` stuck at 0 (``rtl/sfb_coarse_buffer.sv``, line 172)
is caught by ``overflow``. ``u_input.g_bank[5].u_ram.read_data[28]`` stuck at 0
(``rtl/sfb_sram_2p.sv``, line 73) is proved equivalent, since the input buffer uses bits 23:0
alone. A third, caught, names a net of ``u_coarse.g_bank[0].u_ram``, but that net is the core
clock that the wrapper shares with the rest of the block, so we do not count it as bank select.
Another draw (``--seed 1``) holds no bank-select mutant and catches 24 of 30, below the bar, with
six survivors in the scheduler, the IDFT and the coarse buffer's fill compare. Sign-off uses the
default draw, so these do not bind, but they are worth a look when those units change.

Since the draw holds so few bank-select mutants, we also broke the bank select by hand in six
copies of the RTL in the build folder, and ran the bank cases and the twelve locked runs on each
in the simulator with the bench's own build options. An unbroken copy passes all fourteen runs.

.. list-table::
   :header-rows: 1

   * - Broken copy
     - Bank runs
     - Locked runs that fail
   * - write enable of input bank 5 decoded as bank 4
     - both fail
     - 8 of 12
   * - input bank 4 also written with the bins of bank 5
     - both fail
     - 3 of 12 (``workload``, ``swap_divide``, ``full_scale``)
   * - input read select taken one stage early
     - both fail
     - 11 of 12 (all but ``latency``)
   * - read enable of input bank 6 decoded as bank 7
     - both fail
     - 7 of 12
   * - coarse write bank taken from ``coarse[1]``
     - both fail
     - 10 of 12
   * - coarse read select taken one stage early
     - both fail
     - 7 of 12

The locked runs catch every one of these too, so the bank bench adds no catch today. It drives
every bank on purpose, alone and beside its neighbours, where the locked runs reach the banks only
through plans chosen to test other things. Through the sign-off command's bench check, on the copy
with bank 5 decoded as bank 4, ``banks_rotate`` fails at cycle 2,051 in its first plan and
``banks_alone`` at cycle 19,266, in the plan that runs group 5 alone.

CI runs the derivative's lock, design file, bench, coverage and mutants checks, the flow to global
placement, the floorplan check, the equivalence check and the early sign-off (``f150-*``).

What stays unchecked
~~~~~~~~~~~~~~~~~~~~

- The bank traffic rules are not checked directly. A bank that is read or written in a cycle in
  which it should not be, and whose word no later output uses, passes. A checker bound into
  ``woad_sfb``, as the clock gate check is, could hold them, but it would run outside the
  sign-off bench.
- A fault that only adds a write to a second bank is caught only when the victim bin holds an
  unread sample at the same word. The copy that also writes bank 4 fails 3 of the 12 locked runs
  and both bank runs, so this depends on the plans that a case runs.
- The netlist simulation and the flow checks of ``sfb_150`` were not part of these runs. They
  passed in the sign-off runs and the project's checks of runs 28 and 29.
- The survivor in the enable of node 1's backlog gate (``backlog_q`` at its floor of -31, line
  482 of ``rtl/sfb_scheduler.sv``) changes only what follows a level-two claim of coarse bin 1
  at that floor. The due rounds keep every backlog above it for any stimulus that the bench can
  send: with the lead rule stretched as far as ``swap_divide`` allows (no old level-two round at
  the strobe, first samples held back 2,000 cycles), the lowest backlog of any node was -8 in a
  probe build. Reaching the floor needs at least 31 more level-two rounds than the node supplies,
  for example samples that bypass the credits, and then the unchanged design already departs from
  the signal-time model, so no case checked against the model can catch this mutant. Catching it
  would first need a model of coarse-buffer deficits.

Scheduler cases
---------------

Seventeen cases drive the node scheduler where a round can be claimed before its samples can
arrive, where a swap leaves a plan whose level two never started, where level two starts with
several nodes or a wide carrier at the carriers' rate, and where two due nodes at different leads
meet in one level-one slot. They run on the locked bench as an
extra bench in every level's and revision's sign-off configuration, with ``+case=sched/NAME``, and
with ``+case=t8/sched/NAME`` in the eight-tap ones. ``model/gen_sched_cases.py`` writes them into
``tests/cases/sched``, and with ``--taps 8 --out tests/cases/t8/sched`` into the eight-tap folder.
The stimulus files are the same at both tap counts. ``make sched-cases`` writes them again into a
scratch folder under ``build/checks`` and compares them with the committed files, and
``make -j4 sched-bench`` runs the seventeen on the RTL of ``DESIGN``. ``latency_nodes`` and
``latency_wide`` run as latency tests (``+test=latency``), so the bench also prints their latency
and fails above 52 cycles. Both are CI steps, on the base and
on the eight-tap level.

.. list-table::
   :header-rows: 1

   * - Case
     - What it drives
     - What it catches
   * - ``start_rate``
     - after the reset, node 0 (bins 0 to 3 and 5 to 7) and a wide carrier on bin 12, each at its
       own rate from the strobe on: one round every 128 cycles on consecutive cycles, one wide
       sample every 16, paced by ``WAIT`` words for ten node rounds
     - a node that falls due as soon as level two starts and is claimed before its second round
       is sent
   * - ``boundary``
     - node 1 and a wide carrier on bin 36, with the sender one step per level-two round, two node
       rounds and six wide samples ahead, and four strobes with no plan armed, 32 level-two rounds
       apart. At each, the new superframe's node rounds wait for the last old sample of bin 36
     - an ordinary superframe boundary that takes the node's lead away
   * - ``same_plan``
     - seven nodes and a wide carrier on bin 52, swapped to the same plan with 14 old level-two
       rounds left. The new superframe's first round of each node is sent interleaved across the
       nodes over 50 cycles, node 0's last
     - a swap that starts no node but still leaves the nodes' next rounds claimable before their
       samples
   * - ``start_full``
     - after the reset, seven nodes and a wide carrier on bin 60 at one sample a cycle: the first
       round of every node in index order, then bin 60 up to its 32 credits, then each node round
       with the wide samples that its credits free
     - a start in which level two finds every node one round ahead and node 0 falls due while its
       second round is on the bus
   * - ``swap_unstarted``
     - node 2 fed for 16 rounds and bin 52 never, so that level two waits, then after 3,000 cycles
       a swap to node 3 and a wide carrier on bin 60
     - a swap from a plan whose level two never started, with node 2 as the old reference source
   * - ``swap_unstarted_node``
     - the same with node 6 fed and bin 12 never
     - the same with the unfed bin 12 as the old reference source, so that level two crosses at
       once but node 6 keeps old rounds that it never runs
   * - ``latency_nodes``
     - after the reset, nodes 6 and 7 (seven bins each), one round of each every 128 cycles, node
       7's 64 cycles after node 6's, the last sample of node 7's first round marked
     - a start that waits for more than the sources of two nodes whose rounds never meet (the
       previous rule, a second round of each, gave 160 cycles)
   * - ``start_phase``
     - after the reset, seven nodes and a wide carrier on bin 44 on one phase: every node round
       each 128 cycles, sent back to back, and a bin 44 sample every 16 cycles
     - a start that leaves the nodes one round of lead where their next rounds queue for one
       level-one slot in 16 cycles (without the bookings, output 73 is wrong)
   * - ``start_unrelated``
     - after the reset, nodes 0, 1 and 6 with 3, 5 and 7 bins on phases 0, 60 and 60 of 128 cycles,
       bin 60 from cycle 12 and bin 44 from cycle 124, one sample each 16 cycles. Bin 44 is the
       last source to fill, and the rounds of nodes 1 and 6 and a sample of bin 60 hold one of its
       samples each period up for 13 cycles
     - a start on a wide bin's first sample (with one sample enough, output 32 reads bin 44 before
       its sample arrives)
   * - ``start_wide``
     - eight plans in turn, each started from a stopped level two: wide bin 8c + 4 for c = 0 to 7
       with nodes c + 1 and c + 2 (modulo 8) on one phase. The wide carrier starts 64 cycles after
       the nodes, and each period one of its samples waits 14 cycles behind their rounds
     - the same rule for every coarse bin: the mutant that lets bin 12 alone start on one sample
       survived the other cases and fails this one at its second plan
   * - ``start_pair``
     - after the reset, nodes 6 and 7 on one phase: node 6's first round on cycles 0 to 6, node
       7's on 7 to 13, and from the second period on both rounds bin by bin on cycles 128k to
       128k + 13, so that node 6's round is complete 6 cycles later than in the first period
     - a start that leaves the second of two rounds that meet no lead when they come in another
       order (without the groups, output 69 is wrong)
   * - ``start_seven``
     - after the reset, nodes 0 to 6 one after another in the first period, then bin by bin
       across the nodes, the last sample still at 128k + 48
     - the same for seven rounds
   * - ``latency_wide``
     - after the reset, node 1 on cycles 128k to 128k + 6 and wide bin 60 from cycle 30, one
       sample each 16 cycles, which never share a phase; the last sample of node 1's first round
       marked
     - a wide carrier that fills last and waits for a second sample it does not need (67 cycles
       with every wide bin held to two samples)
   * - ``start_seven_wide``
     - after the reset, seven nodes and wide bin 60 on one phase, the node samples of each later
       period's burst in an order of their own
     - rounds that meet, with a wide carrier in their burst
   * - ``start_wide_late``
     - after the reset, nodes 0 to 3 back to back on one phase and wide bin 60 from cycle 100. The
       wide carrier's sample due at cycle 132 waits 24 cycles behind the next period's node rounds
     - a wide carrier on a node phase that holds two samples where a burst of four nodes needs three
   * - ``start_seven_late``
     - after the reset, nodes 0 to 6 back to back on one phase and wide bin 60 from cycle 200, one
       of whose samples waits behind the burst of 49 node samples
     - the same where seven nodes need four samples
   * - ``due_order``
     - after the reset, node 0 (bins 0 to 3 and 5 to 7) and node 1 (bins 8 to 11) on one phase,
       each round of node 0 sent 128 cycles before the same round of node 1, and from the second
       period on node 1's four samples between node 0's last four, so that level two starts with
       node 0 a round ahead and both rounds of a period are complete within a cycle of each other
     - the order of due nodes where the higher index has the lower lead: in 13 level-one slots, by
       the cycle estimate, node 1 at a lead of 1 and node 0 at 9 are due together. Node 1 must go
       first and claim its own four bins alone (see Due order below)

Every case ends in a plan without enabled bins, and its last ``STATUS`` read then expects
``underflow`` clear. ``start_rate``, ``start_full`` and the starts with several nodes commit
that plan right after their first strobe sample, while level two still waits, so that no commit stops the sender later. ``boundary``
and ``same_plan`` read ``STATUS`` once in traffic, after the swap in ``same_plan`` has certainly
ended. The two swap cases read ``running`` after the new plan's first 16 level-two rounds are
sent, a pause of 100 cycles and 16 more rounds, and ``swap`` and ``running`` again once 64 rounds
of the new plan are sent. Both expect the new plan to start level two with zero history, which the model gives (see
:doc:`model`, Signal time).

Results
~~~~~~~

We ran the six cases on the previous scheduler (the RTL of commit a729e7e) with
``make -j4 sched-bench`` for ``sfb``, ``sfb_t8``, ``sfb_135`` and ``sfb_150``, and through the
sign-off command's coverage check, which runs the extra benches:

.. code-block:: sh

   signoff run signoff/sfb.toml --only coverage -j 4 --out build/signoff-sched/sfb-coverage

The command's ``bench`` check runs only the twelve runs of the design file, so ``--only bench``
does not reach these cases. Every case fails, with the bench's first failing line below. The lines
of ``sfb_135`` and ``sfb_150`` are those of ``sfb``, and the coverage check printed the same lines
for ``sfb``.

.. list-table::
   :header-rows: 1

   * - Case
     - ``sfb`` (TAPS 6)
     - ``sfb_t8`` (TAPS 8)
   * - ``start_rate``
     - ``cycle 3041: credit for group 0 beyond 32 outstanding samples``
     - the same
   * - ``boundary``
     - ``cycle 1841: credit for group 1 beyond 32 outstanding samples``
     - the same
   * - ``same_plan``
     - ``cycle 4993: output 1626 of section 0 is fc490407, expected fc490408``
     - ``cycle 4997: output 1628 of section 0 is f8c10336, expected f8c10337``
   * - ``start_full``
     - ``cycle 3307: output 108 of section 0 is feddff17, expected fedcff17``
     - ``cycle 3321: output 115 of section 0 is 00480138, expected 00470138``
   * - ``swap_unstarted``
     - ``cycle 6542: stimulus word 210: STATUS 004, expected 008 under mask 1fb``
     - the same
   * - ``swap_unstarted_node``
     - ``cycle 6941: stimulus word 274: STATUS 00c, expected 008 under mask 1ff``
     - the same

The credit failures are rounds claimed before the sender had paid for them, so the block returned
a credit that the bench did not owe. Run on past the first failure
(``SCHED_PLUSARGS=+max_failures=1000000``), the four cases of claimed rounds end with ``underflow``
set in their ``STATUS`` reads. ``swap_unstarted`` shows ``swap`` set and ``running`` clear and never
ends (the bench's watchdog stops it at 80,000 cycles), and ``swap_unstarted_node`` runs the new plan
with ``swap`` still set, after which its closing commit is never taken. Each run took under 2 s in
the simulator. Run to their end, the first four cases span 4,795, 8,030, 9,508 and 6,509 cycles.

The cycle estimate, with the previous scheduling rules, predicted the same losses: it found
underflows in the first four cases (93, 49, 4 and 3, the first of them in node 0, 1, 0 and 0), and
in both swap cases the old plan's swap never ended within its limit of 40,000 cycles.

The starts with several nodes were run on the scheduler of commit ea1967b, whose level two
waited for a second round of each node, and on two copies of the present RTL with one rule taken
out each:

.. list-table::
   :header-rows: 1

   * - Case
     - Commit ea1967b
     - No bookings
     - One wide sample enough
   * - ``latency_nodes``
     - ``latency of 160 cycles is above 52``
     - pass, 49 cycles
     - pass, 49 cycles
   * - ``start_phase``
     - pass
     - ``cycle 3240: output 73 of section 0 is fdc40779, expected fdc30779``
     - pass
   * - ``start_unrelated``
     - pass
     - pass
     - ``cycle 3208: output 32 of section 0 is 0ba1f5d8, expected 0ba0f5d9``
   * - ``start_wide``
     - not run
     - not run
     - ``cycle 3129: credit for group 0 beyond 32 outstanding samples``

The six cases of the present start rule were run on the scheduler of commit 47ee982, which
booked each first round at its claim, 16 cycles after the previous booking at the earliest, and
held every wide bin to two samples once a node was active, and on copies of the present RTL with
one rule taken out each (six taps; the lines at eight taps differ only where given):

.. list-table::
   :header-rows: 1

   * - Case
     - Commit 47ee982
     - No groups
     - Every wide bin marked
     - No wide bin marked
     - One extra sample
   * - ``start_pair``
     - ``cycle 3200: output 69 of section 0 is fff2ffed, expected fff2ffee`` (eight taps:
       ``cycle 3452: output 195 of section 0 is 007affd1, expected 0079ffd1``)
     - ``cycle 3192: output 69 of section 0 is fff2ffed, expected fff2ffee``
     - pass
     - pass
     - pass
   * - ``start_seven``
     - ``cycle 3278: output 68 of section 0 is 0000fff9, expected 0000fffa`` (eight taps:
       ``cycle 3310: output 84 of section 0 is 00000000, expected 00010000``)
     - ``cycle 3230: output 68 of section 0 is 0000fff9, expected 0000fffa``
     - pass
     - pass
     - pass
   * - ``latency_wide``
     - ``latency of 67 cycles is above 52``
     - pass, 51 cycles
     - ``latency of 67 cycles is above 52``
     - pass, 51 cycles
     - pass, 51 cycles
   * - ``start_seven_wide``
     - ``cycle 3276: output 67 of section 0 is 063a04b8, expected 063a04b7`` (eight taps:
       ``cycle 3290: output 74 of section 0 is 0312081a, expected 03120819``)
     - ``cycle 3228: output 67 of section 0 is 063a04b8, expected 063a04b7``
     - pass
     - pass
     - pass
   * - ``start_wide_late``
     - ``cycle 3169: output 17 of section 0 is ff11ff9e, expected ff0effa0``
     - pass
     - pass
     - ``cycle 3140: credit for group 7 beyond 32 outstanding samples``
     - ``cycle 3169: output 17 of section 0 is ff11ff9e, expected ff0effa0``

The same copies on the earlier cases: without the groups ``start_phase`` fails
(``cycle 3240: output 73 of section 0 is fdc40779, expected fdc30779``), and with no wide bin
marked ``start_unrelated`` (``cycle 3208: output 32 of section 0 is 0ba1f5d8, expected
0ba0f5d9``) and ``start_wide`` (``cycle 3129: credit for group 0 beyond 32 outstanding samples``)
fail. Every other pair passes. ``start_wide_late`` also fails on the scheduler of commit 317c15d,
which had the groups and the marks but always held two samples, with the same line.
``start_seven_late`` fails on a copy that holds three samples where the rule holds four
(``cycle 3317: output 33 of section 0 is fb960245, expected fb970247``; every other case passes on that copy).

On the present scheduler all seventeen cases pass at every level: ``make -j4 sched-bench`` gave
``BENCH PASS`` for each of the first sixteen with ``DESIGN`` set to ``sfb``, ``sfb_t8`` and
``sfb_150`` (run 35), and for ``due_order`` with ``DESIGN`` set to ``sfb``, ``sfb_t8``,
``sfb_135`` and ``sfb_150`` (run 37). The whole sign-off runs of every revision run all
seventeen in their coverage and mutant checks (run 37; the release run 36 ran the first
sixteen). The cycle estimate, which follows the present
rules, finds no underflow in any of them and ends both swaps.

The margins are narrow by design in one case. In ``start_rate`` node 0's later rounds arrive on
the phase of its first, and the level-one slot that takes each falls one cycle after the round is
ready. A round whose last sample came two cycles late would miss that slot, fall due at a lead of 1
in the next one and read a zero. With a start wait of two cycles the case passed in the RTL with no
cycle to spare, and the estimate, one cycle later in its arrivals, showed nine underflows there.

Due order
~~~~~~~~~

``due_order`` holds the comparison that orders due nodes by lead. A due node is picked only if
every due node below it has a higher lead and every due node above it the same or a higher one
(``first_due``, lines 361 to 372 of ``rtl/sfb_scheduler.sv``). With the comparison against the
nodes above inverted (line 367, ``j > i`` read as ``!(j > i)``), a due node is no longer compared
with the nodes above it. The node number of the pick stays right, because the highest node that
the pick marks always has the lowest lead, but the pick also marks every due node below it at a
higher lead. The round then claims the bins of all marked nodes, takes the old mark of any of
them during a swap, and the round-robin order that follows is no longer the one after the picked
node.

None of the earlier cases or the twelve locked runs shows this. A probe run of the cycle estimate
over all of them found slots in which up to seven nodes are due together, but none in which a due
node has a lower lead than a due node below it, the only slots in which the comparison with the
nodes above decides. ``due_order`` gives node 0 one more round than node 1 from level two's start,
so their leads differ by 8 whenever both are due, and gives node 0 three bins (bins 5 to 7 of its
group) that node 1 does not have.

We ran the case, the twelve locked runs, ``gaps`` and the other sixteen scheduler cases on a copy
of the RTL with line 367 inverted, in the simulator with the bench's own build options, and
``due_order`` also at eight taps and with ``SFB_BANKS_256`` as in ``sfb_150``. Only ``due_order``
fails, with the same line in all three builds:
``cycle 5371: stimulus word 189: STATUS 030, expected 020 under mask 1ff``. The final ``STATUS``
read finds ``underflow`` set, while the outputs and the credits match. By the RTL, node 1's rounds
then also read its disabled bins 13 to 15, whose FIFOs are empty. The copy with ``~running_q``
stuck at 1 in ``booking`` (see What stays open) passes ``due_order``.

What stays open
~~~~~~~~~~~~~~~

- ``due_order`` catches an inverted comparison against the nodes above through the bins that the
  round claims, seen in ``STATUS`` at the end of the case. The fault's other two effects, the old
  mark that a round takes during a swap and the round-robin order after a due pick, are not driven
  on their own, and no case has due nodes at different leads during a swap.
- The modulator's rule for held-back rounds (2n + 1 level-two rounds of lead, see
  :doc:`specification`, Lead of held-back rounds) is derived. No case of the project drives
  several nodes at an ordinary boundary at that lead, nor below it.
- The starts with several nodes use one set of phases each, and only ``start_pair``,
  ``start_seven`` and ``start_seven_wide`` change the order of samples from period to period.
  The groups were not driven with a round that becomes ready exactly 16 cycles after the last
  booked slot, nor with two groups whose slots reach into each other's in later periods.
- The number of extra samples that a marked wide bin holds is derived from the length of a burst
  of node rounds (seven samples a node) and driven at four and seven nodes only.
- The mutant ``u_scheduler.start_waited`` stuck at 1 (no start wait) survives the twelve locked
  runs, which a release counts alone. ``start_rate`` catches it, and a mutants run of ``sfb`` that
  counts the extra benches left it caught.
- The release run of ``sfb`` on the start rule of run 35 drew three mutants in the new logic, and
  all three survive the twelve locked runs. ``node_phases_q[bus_phase_q]`` stuck at 1 (every wide
  bin marked) fails ``latency_wide`` at 67 cycles, and ``~wide_met[c]`` inverted in ``wide_ahead``
  fails ``latency_wide``, ``start_unrelated``, ``start_wide``, ``start_wide_late`` and
  ``start_seven_late``, each run on a copy of the RTL with the mutation in the simulator.
  ``~running_q`` stuck at 1 in ``booking`` (bookings also while level two runs) passes all
  seventeen cases. We take it as equivalent under the interface's rules: a booking made while level two
  runs expires within 133 cycles, level two only stops on a plan without enabled bins, and the modulator strobes into the next plan only after it has read
  back ``armed`` over the ring, which takes a status transfer and a ring frame of 206 cycles after
  the core accepts the plan. A core reset clears the count.
- ``start_full`` keeps the carriers' samples in index order within each node round but sends bin
  60 as far ahead as its credits allow. With the wide samples in signal-time order the same start
  passed on the previous RTL too, as the first plan of ``swap_divide`` does.
