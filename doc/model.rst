Woad-SFB reference model
========================

The reference model computes, bit for bit, the composite samples that ``woad_sfb`` puts on
``out_data`` for a given stimulus. It works in signal time: it follows the order of the samples
in each bin and the plan of each superframe, and never the cycle in which anything happens.
The testbench compares every ``out_valid`` sample against it, so the RTL must agree with it
across plan swaps, underflows and resets.

The model is ``model/sfb_model.py``. It needs Python 3.11 and numpy, and pytest for its tests.
The cases for the testbench come from ``model/gen_cases.py`` and go to ``tests/cases``, and
those of the eight-tap derivative ``sfb_t8`` to ``tests/cases/t8``. The scheduler cases come from
``model/gen_sched_cases.py`` (see :doc:`verification`, Scheduler cases).

Arithmetic
----------

One class, ``PolyphaseNode``, is a node of either level. It takes the eight IDFT inputs of a
round, forms the exact IDFT with the quantized twiddles, rounds and saturates the branch
samples, shifts them into a history of TAPS rounds per branch and forms the eight results. The
scaling, rounding and saturation of each level are those of the specification (Arithmetic). The
coefficients are ``quantized(TAPS)`` of ``model/coefficients.py``, the same numbers as in
``rtl/sfb_coefficients.svh``. A restart clears the history, which is the same as the masking by
``depth`` in the engine.

Saturation is a replaceable function, so that a test can run the same model with wrapping
arithmetic and show that the floating-point check catches it. The nodes count every saturated
value, and the full-scale case must have some at both levels.

Signal time
-----------

The model splits a stimulus at core resets into sections, and each section into superframes at
the strobes that act. A strobe acts when a plan is armed. Each superframe has its plan and, for
every enabled bin, the list of its samples in arrival order. A withheld sample keeps its place
in the list with the value zero, because its round reads zero and the late sample is dropped.
Samples that the block drops (marked ``no_credit``) never enter a list.

Level one runs node by node. In each superframe whose plan makes node c active, node c runs as
many rounds as its lowest enabled bin has samples in that superframe, and round n takes the
next unread sample of every enabled bin. A node that was active in the previous superframe
keeps its history and round count. Otherwise it restarts with zero history. Each round appends
eight coarse samples to the node's coarse stream, tagged with the superframe.

Level two then runs superframe by superframe. Its sources are those of the plan, and a coarse
bin without one reads zero. Level two runs as many rounds as the reference source (the lowest
coarse bin with a source) has data from that superframe, which is where it crosses in the block.
Each round reads the next item of every source, so a source that started in an earlier plan
continues where level two left it, and a node that ran ahead into the new plan is read in
order. A superframe without enabled bins stops level two, and the next plan with sources
restarts it with zero history, as after a reset. In the last superframe of a section the model
runs as many rounds as every source can feed.

A superframe that level two enters stopped, after a reset or after a plan without enabled bins,
starts level two only if every level-two source of its plan gets data. If one gets none, the
superframe gives no composite sample. Its node rounds still run. Their coarse samples are dropped
when the next plan does not run the node, and stay queued for level two otherwise, as do the
samples of a wide bin. The next plan with sources then starts level two with zero history.

The model asserts that the streams are aligned: after the rounds of a superframe no enabled bin
and no source may keep data of that superframe. The generator writes aligned streams, and any
other stimulus is refused with ``ModelError`` instead of being guessed at.

A section that a core reset cuts is complete in the expected file, because the testbench compares
the outputs before a reset as a prefix.

Status and credits
------------------

``StatusModel`` gives STATUS bits 8:0 at each ``CHECK_STATUS`` word: ``armed`` and ``refused``
from the commits, the sticky bits from withheld samples, dropped samples and late strobes, all
cleared by each commit (the bench writes clear and commit together) and by a core reset.
``swap`` and ``running`` depend on timing, so the generator states them where they are certain
and masks them elsewhere. ``pending`` and ``write_refused`` are 0 at every check.

A strobe is late when it follows an acting strobe from a plan with sources within 8 samples. The
sender sends these within a few cycles, while level two still has at least 20 old rounds to run,
so the swap is certainly in progress. A strobe with a plan armed is never late, because a commit
waits for the swap to end and the samples after a ``COMMIT`` word wait for the commit.

Every case ends with a swap to a plan without enabled bins. Level two then stops after the last
expected sample, every stored sample has been read, and the count of every group is back at
32 credits. The expected file also gives, in a comment, the credits that each group returns
after its last reset or regroup.

Cycle estimate
--------------

``model/sfb_timing.py`` runs the bench's sender and the block's scheduling rules cycle by cycle,
with counts instead of values. It is not a reference for the RTL. The generator uses it to
check that each case keeps the lead rules, that the block underflows and drops exactly where the
case intends, that every group ends with 32 credits, that each ``CHECK_STATUS`` expects what
the block holds from two status transfers before the read to the read, and how long the case
runs. The estimate assumes these delays:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - Sample on the port to the first pick that sees it
     - 3
   * - Level-one pick to coarse samples readable by level two
     - 22
   * - Level-two pick to the first ``out_valid``
     - 21
   * - Read command to pending credit
     - 2
   * - Ring frame (40 bits and three idle cycles of ``ring_clk``)
     - 206
   * - Commit (three writes, the command, two reads of STATUS)
     - about 1,240

The estimate follows the scheduler's start and due rules: level two starts three cycles after its
sources hold data (two to four samples of a wide bin on whose phase node samples have been, by the
number of active nodes), and no earlier than 25 cycles after the last level-one slot booked by the
nodes' first rounds, booked in the first cycle in which a round could be picked and 16 cycles for
each earlier round of a group of rounds that meet, and a node is due at a lead of 12 with every bin
stored, or at a lead of 1. It gives 49 cycles on the latency case. The cases still keep the lead rules and show no
unintended underflow with ring frames of 260 cycles, a credit delay of 6 or a coarse delay of 26.

Due nodes are taken by lowest lead, as in the specification.

Stimulus conventions
--------------------

- Samples are written in signal-time order, one level-two round after another. A node's round
  sits at the round in which it starts, and the first sample of each round of a divided group,
  and every wide sample, have bit 34 set, so bit 34 marks every sample that costs a credit.
- When level two is stopped, the first four rounds of every node go ahead of the wide samples,
  so level two starts with the nodes well ahead. The first plan of ``swap_divide`` is the
  exception and keeps signal-time order.
- The strobe sample is taken from a group that is not regrouped, where the plan has one. At the
  first strobe after a reset the only candidates may be regrouped groups. The bench restarts the
  count at 32 before it charges the strobe sample, so that group holds 31 credits after it.
- A ``COMMIT`` word stands 176 level-two rounds after the point where the bench reaches it, so
  that the samples before it keep the block fed while the ring works.
- ``WAIT 0`` marks a point at which every earlier sample has been sent. One follows every strobe,
  and status reads in traffic follow one by 16 rounds, so the sender keeps the nodes fed while
  the bench reads the ring.
- A withheld sample is never the first of its round, and its release count is 32 plus the rounds
  or reads of its group up to and including the one that finds it missing.
- A core reset pulse in scan mode (``CORE_RESET`` with bit 17) is a core reset for the model. One
  that cuts a command transfer (bit 18) stands just before its ``COMMIT``, so the commit belongs
  to the new section, and the estimate takes it at its delay after the command frame.

Cases
-----

.. list-table::
   :header-rows: 1

   * - Case
     - What it covers
     - Words
     - Samples
     - Cycles
   * - ``workload``
     - seven divided coarse bins with all seven legal bins each, and a wide carrier on coarse bin 3,
       QPSK and 16-QAM at moderate level, 448 level-two rounds
     - 3,204
     - 3,584
     - 8,900
   * - ``latency``
     - one node after a reset, the last sample of its first round marked, its second round timed
       to reach the engine after level two starts
     - 173
     - 1,472
     - 4,500
   * - ``swap_divide``
     - five plans in turn: coarse bins 0 to 6 divided with seven bins each and sent in signal-time
       order after the reset, wide carriers with nodes 3, 4 and 6, coarse bins 1 and 2 divided (two
       started nodes) with node 6 stopped, eight wide carriers, and the seven nodes again, started
       with 20 old level-two rounds at the strobe and the last first sample 94 cycles after it
     - 6,289
     - 7,296
     - 16,200
   * - ``swap_merge``
     - nodes 1 and 2 merged into wide carriers, node 3 continued with another enable set
     - 1,987
     - 3,456
     - 8,510
   * - ``full_scale``
     - full-scale QPSK on the seven legal bins of coarse bin 0, then full-scale wide carriers on all
       eight coarse bins, with worst-case symbols in every third and fourth round (8 branch
       saturations at level one, 58 at level two, 11 saturated composite values)
     - 1,905
     - 3,200
     - 7,960
   * - ``commit_rules``
     - one refused commit per legality rule, a legal commit and a refused one while it is armed, a
       strobe without an armed plan, a second strobe inside a swap (``late_strobe``), a commit
       during the swap
     - 517
     - 3,392
     - 14,110
   * - ``underflow``
     - bin 19 withheld in node 2's round 14 (released after 47 credits) and bin 4 withheld at its
       read 356 (released after 389 credits), with ``underflow`` checked before and after each
     - 734
     - 3,520
     - 8,600
   * - ``overflow``
     - a 33rd sample for bin 4 while level two waits for bin 12 and node 3, samples for the
       disabled bins 13 and 40, ``overflow`` checked after each
     - 627
     - 2,048
     - 5,960
   * - ``core_reset``
     - a core reset in traffic with ``in_valid`` in the first cycle after it and STATUS after it, a
       core reset pulse in scan mode at the start of a level-two round, two more that cut a
       commit's command transfer at 166 and 220 ns, and a new plan that runs node 0 after each
     - 2,104
     - 896 + 768 + 768 + 768 + 1,728
     - 12,930
   * - ``ring_reset``
     - a ring reset in traffic with a frame in the first cycle after it, then a commit and a swap
       that starts node 4, compared without a break
     - 1,384
     - 3,840
     - 9,870
   * - ``credit_window``
     - three regroups of coarse bins 1, 3, 5 and 7, with waits of 7, 10 and 12 cycles before the
       strobes so that old credits of the regrouped groups are in flight; no overflow
     - 3,615
     - 6,592
     - 14,740
   * - ``random``
     - three random legal plans, each with a wide carrier, and random carriers
     - 2,801
     - 5,184
     - 11,990

The cycles are the estimate for the case words from the end of the first reset to the last
sample. They leave out what the bench does around a case (register checks, reset sweeps).

The cases are generated for TAPS = 6. For another TAPS they are generated again with
``--taps``.

Eight taps
~~~~~~~~~~

The derivative's cases are the twelve above and the ``gaps`` case of the extra bench
(:doc:`verification`, Runs), generated with
``python3 model/gen_cases.py --taps 8 --out tests/cases/t8``. The generator draws every case from
the same seed at either tap count, so the stimulus files are byte for byte those of the six-tap
cases, and only the expected samples differ. The cycle estimate does not depend on the taps, and
it gives the same cycles for every case at 6 and at 8 taps. The derivative's runs name a case
``t8/NAME`` with ``+case``, and the clock gate check takes the eight-tap workload's pulses from
``python3 model/gate_loads.py --taps 8 --case t8/workload``, which reads the stimulus in
``tests/cases/t8`` and writes ``tests/cases/t8/workload.gates.hex`` beside it.

Model tests
-----------

``model/test_model.py`` runs in about 22 seconds:

- rounding ties and saturation limits;
- the IDFT against numpy's inverse FFT times eight with exact twiddles, within the twiddle
  quantization, and exactly against the direct sum (a mirrored twiddle table fails it);
- the coefficient table for every TAPS (length, 14-bit range, DC gain of 8 within rounding), and
  ``rtl/sfb_coefficients.svh`` as ``model/coefficients.py`` writes it;
- the three legality rules, and a commit whose expected outcome is wrong;
- a QPSK carrier on each of the 64 bins in turn, at 6 and at 8 taps, which must put under 10% of
  its power in a neighbour's band, and more than 80% in its own at 6 taps and more than 90% at
  8 taps (see the table below);
- bin 20 enabled in a divided coarse bin 2, which the legality check refuses and which the
  filter bank splits between the two edges of coarse bin 2 (50.3% and 49.7% with random QPSK);
- the full-scale case against a floating-point bank with exact twiddles, the same coefficients
  and the same saturation points: at most 32 LSB of error and 8 LSB rms on ``out_data`` (measured
  9.6 and 4.1), where a stand-in that wraps instead of saturating is off by 64,006 LSB;
- that the generator writes the committed files again byte for byte, and that the model gives
  the committed expected files from the committed stimulus;
- that the generators write the eight-tap cases in ``tests/cases/t8`` and their gates file again
  byte for byte at 8 taps, with eight tap banks in the gates file;
- that the gates file of the 256-word banks in ``tests/cases/b256`` is written again byte for byte,
  that its eight input banks and two coarse banks add up to the released file's four and one and
  its other words are the released file's, and that the generator refuses a layout with two words
  at one address or a word beyond the checker's memory;
- a superframe whose wide bin gets no sample: no composite sample, the output of the next plan
  equal to that plan's alone after a reset, and a node that both plans run read on from its
  earlier rounds with its history kept;
- the cycle estimate of every case (lead rules, exactly 20 old rounds at the seven-node strobe of
  ``swap_divide``, intended underflows and drops, 32 credits at the end, STATUS at each read, under
  20,000 cycles), a case with a short old superframe that the lead check refuses, and a STATUS
  read inside a swap that the status check refuses.

The spectral test gives these figures. Six taps cannot meet the floor of 90%: their 48-coefficient
prototype leaves 14.6% of the carrier on bin 37 outside its band, and the six-tap test holds them
to 80%. Eight taps, with 64 coefficients, meet it on every bin.

.. list-table::
   :header-rows: 1

   * - TAPS
     - Least power in its own band
     - Most power in a neighbour's band
     - Floor in its own band
   * - 6
     - 85.4% (bin 37)
     - 5.9%
     - 80%
   * - 8
     - 91.8% (bin 37)
     - 4.9%
     - 90%

The least figure at either tap count is a narrow carrier's. The figures come from
``python3 -m pytest -q -s model/test_model.py``, which prints them.

Regenerating
------------

.. code-block:: sh

   python3 -m pip install numpy pytest
   python3 model/gen_cases.py           # writes tests/cases, prints sizes and cycles
   python3 model/gen_cases.py --taps 8 --out tests/cases/t8
   python3 model/gen_sched_cases.py     # writes tests/cases/sched
   python3 model/gen_sched_cases.py --taps 8 --out tests/cases/t8/sched
   python3 model/gate_loads.py          # writes tests/cases/workload.gates.hex
   python3 model/gate_loads.py --taps 8 --case t8/workload
   python3 model/gate_loads.py --banks-256 --out tests/cases/b256
   python3 -m pytest -q model/test_model.py
   python3 model/sfb_model.py tests/cases/workload.stim.hex --expect tests/cases/workload.expect.hex

The generator exits with an error when the cycle estimate finds a problem with a case.
