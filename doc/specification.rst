Woad-SFB specification
======================

Woad-SFB is the nonuniform synthesis filter bank of a flexible-bandwidth satellite gateway
transmitter. The transmit ASIC carries eight of these banks, one for each 60 MS/s IF slice.
Carriers of unequal bandwidth arrive from the modulator on a grid of 64 narrow bins. A two-level
tree of 8-branch uniform synthesis banks merges them. Level one combines the eight narrow bins of
a coarse bin into that coarse bin, and level two combines the eight coarse bins into the composite
band. A wide carrier enters level two directly, so the level-one node of its coarse bin is pruned.

The block is one flat level, ``woad_sfb``, in IHP SG13G2. Everything but the register ring runs
on ``clk`` at 120 MHz. The ports, the register ring and the reset behaviour seen from outside are
specified in :doc:`interface`. The floorplan is derived in :doc:`floorplan`.

Rates and engine load
---------------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - ``clk``
     - 120 MHz (8.333 ns)
   * - Composite output
     - 60 MS/s, one sample every 2 cycles
   * - Coarse bin
     - 7.5 MS/s, one sample every 16 cycles
   * - Narrow bin
     - 0.9375 MS/s, one sample every 128 cycles
   * - Modulator input, all bins together
     - 60 MS/s on average, at most one sample a cycle

One polyphase engine serves both levels. A round of a node runs its eight branches on eight
consecutive cycles, so it reads eight inputs and writes eight results. Level two (node 8) runs one
round every 16 cycles once it is running. A divided coarse bin c (node c, 0 to 7) needs one
level-one round every 128 cycles. A legal plan divides at most seven coarse bins, so the engine is
busy at most 64 + 56 = 120 cycles in 128, which is 15 rounds in 16.

Carrier plan
------------

A plan is 72 bits: ``divided[7:0]`` and ``enabled[63:0]``. Coarse bin c is divided when
``divided[c]`` is 1, and its narrow bins are then 8c to 8c+7. Bin index b carries a signal when
``enabled[b]`` is 1. A disabled bin reads as zero and is never waited for.

Narrow bin 8c+4 lies at the Nyquist frequency of the coarse rate, so level two would split it
between both edges of coarse bin c. In a divided coarse bin it is a guard bin and must be disabled.
An undivided coarse bin c takes its wide carrier (7.5 MS/s) on bin index 8c+4. A wide and a narrow
carrier therefore never share a FIFO.

A plan is legal when all three rules hold:

- at least one coarse bin is undivided;
- ``enabled[8c+4]`` is 0 in every divided coarse bin c;
- in every undivided coarse bin c, no bin but 8c+4 is enabled.

Node c (0 to 7) is active in a plan when coarse bin c is divided and at least one of its bins is
enabled. An inactive node runs no rounds. The level-two sources of a plan are the active nodes and
the enabled wide bins (8c+4 of an undivided c). A coarse bin with neither reads as zero at level
two.

The check runs when the ring commits a plan. A legal plan becomes the armed shadow plan. An
illegal one is refused with the ``refused`` status bit, and the shadow plan and its armed state
stay as they were.

Arithmetic
----------

Every sample is complex, with I in the upper half of a word and Q in the lower half. All values
are two's complement integers. Two operations are used throughout:

- ``rnd(x, s)`` is ``floor((x + 2**(s-1)) / 2**s)``, rounding to nearest with ties upward;
- ``satN(x)`` limits x to the range -2**(N-1) to 2**(N-1)-1.

Both apply to I and Q separately.

Formats
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Signal
     - Width (I and Q each)
     - Note
   * - Input sample x
     - 12
     - from ``in_data``
   * - IDFT input u
     - 16
     - narrow sample: x sign-extended; wide sample: 8x; coarse sample: as stored
   * - Branch sample v
     - 12
     - IDFT output, engine input
   * - Coefficient h
     - 14, real
     - scaled by 2**12
   * - Product
     - 26
     - h times v
   * - Sum
     - 29
     - over the TAPS taps
   * - Coarse sample
     - 16
     - level-one result
   * - Composite sample
     - 16
     - level-two result, ``out_data``

IDFT
~~~~

A round's eight inputs u(0) to u(7) are read in natural order (input k is bin 8c+k at level one and
coarse bin k at level two). The IDFT gives the eight branch samples

    V(p) = sum over k of u(k) * W(k*p mod 8),  p = 0 to 7,

with the twiddles ``W(m) = 2**14 * exp(+j*2*pi*m/8)`` quantized as follows. Let
``C = 11585``, which is ``round(2**14 / sqrt(2))``. Then W(0) = 16384, W(1) = C + jC, W(2) = 16384j,
W(3) = -C + jC, W(4) = -16384, W(5) = -C - jC, W(6) = -16384j and W(7) = C - jC. Every product is
exact, so V is an exact integer whatever the order of the sums. The branch sample is

    v(p) = sat12(rnd(V(p), 17)) at level one and sat12(rnd(V(p), 20)) at level two.

Level one thus scales the sum of its eight inputs by 1/8. Level two drops a further three bits,
because its 16-bit inputs carry three more bits than a 12-bit sample (a wide sample enters as 8x).
The real part of V can reach 4(1 + sqrt 2) = 9.66 times the inputs' full scale, so v saturates on
rare peaks of a fully loaded group. The saturation is part of the function and the model does the
same. The branches leave the IDFT in the order p = 0 to 7.

Polyphase filter
~~~~~~~~~~~~~~~~

The prototype h has 8 x TAPS coefficients. It is a Kaiser-windowed sinc (beta 6) with its cutoff at
1/16 of the output rate and a DC gain of 8, scaled by 2**12 and rounded to 14 bits. The integer
values for every TAPS from 6 to 10 are generated by ``model/coefficients.py`` into
``rtl/sfb_coefficients.svh``, and that table is the definition.

Round n of a node (n counted from the node's start) gives the eight output samples

    y(8n + p) = sum over t = 0 to TAPS-1 of h(p + 8t) * v_p(n - t),

where ``v_p(n - t)`` is branch p's sample t rounds back, and zero for a round before the node's
start. A node that a plan starts begins with zero history. Level two starts with zero history when
it first runs after a reset or after it has stopped. The results are

    coarse sample = sat16(rnd(sum, 9)) at level one, composite sample = sat16(rnd(sum, 8)) at level two.

A coarse sample is therefore about eight times v, that is, about the unscaled IDFT sum at the
input's scale, and a composite sample is about sixteen times v.

Memories and the engine
-----------------------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Count
     - Word address
     - Word
   * - Input bins
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 4
     - bank ``bin[5:4]``, word ``{bin[3:0], slot[4:0]}``
     - ``{8'b0, I[11:0], Q[11:0]}``
   * - Tap banks
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - TAPS
     - ``{node[3:0], branch[2:0]}``
     - ``{8'b0, I[11:0], Q[11:0]}``
   * - Coarse buffer
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 1
     - ``{coarse[2:0], slot[5:0]}``
     - ``{I[15:0], Q[15:0]}``

Port A of every SRAM writes and port B reads. ``A_DLY`` and ``B_DLY`` are tied to 1, the bit masks
to all ones, and the BIST inputs are tied off inside ``sfb_sram_2p``. Tie cells are shared, eight
loads at most each, and placed at the pins. A read returns data in the cycle after its clock edge.
No memory is read and written at the same word in one cycle.

The samples of a branch live in the tap banks as a circular buffer. Sample n of a node goes to bank
``n mod TAPS``, so each node keeps a round counter ``phase = n mod TAPS`` and a history depth
``depth = min(n, TAPS - 1)``. In each engine cycle the new branch sample is written to bank
``phase`` and the other TAPS-1 banks are read at the same word, and the new sample goes to its own
multiplier pair directly. The pair on bank s uses the coefficient ``h(p + 8t)`` with
``t = (phase - s) mod TAPS`` from its own table, and its product is forced to zero when
``t > depth``. Both plans use the same 72 words, because a node's index is its coarse bin in every
plan. Only 72 of the 256 words are used.

Tap count
---------

The block is built at two tap counts, as two build levels of the Makefile. Release 1.1 is the
base block ``sfb`` at TAPS 6. Release 1.2 adds the derivative ``sfb_t8`` at TAPS 8, whose
64-coefficient prototype keeps a narrow carrier's leakage outside its own band under 10%, against
about 15% at TAPS 6. Function, throughput, ports, clocks, modes and constraints are the same at
both.

.. list-table::
   :header-rows: 1

   * - Build level
     - TAPS
     - SRAMs
     - Multipliers
     - Coefficients
     - ``ID``
   * - ``sfb``
     - 6
     - 11 (5 x 512x32, 6 x 256x32)
     - 12
     - 48
     - ``32'h5346_4206``
   * - ``sfb_t8``
     - 8
     - 13 (5 x 512x32, 8 x 256x32)
     - 16
     - 64
     - ``32'h5346_4208``
   * - ``sfb_150``
     - 6
     - 16 (16 x 256x32)
     - 12
     - 48
     - ``32'h5346_4206``

Each tap bank has its own multiplier pair, one for I and one for Q, and the engine groups the
banks two by two, so ``sfb_t8`` has four pairs (``g_pair[0..3]``) and eight tap wrappers
(``g_tap[0..7]``). With two more wrappers and one more pair it has 215 clock gates instead of 207.
The clock gate table under Clocks, resets and crossings, like the other tables that count
wrappers, pairs or widths, gives TAPS 6.

The coefficient table holds one prototype for each TAPS from 6 to 10, with 48 to 80
coefficients. Each is designed at its own length by the rule of the polyphase filter above, so
the 64 coefficients of TAPS 8 are not the 48 of TAPS 6 with taps added. The engine reads
``sfb_coefficient(TAPS, index)``, and the model takes ``quantized(TAPS)`` of the same generator.
A TAPS outside 6 to 10 has no table.

The Makefile sets TAPS once for each level (6 for ``sfb``, 8 for ``sfb_t8``) and passes it to
synthesis, to the reference of the equivalence check and to every simulation of the project's
checks. The RTL's own default is 6, by the define ``SFB_TAPS`` in ``rtl/woad_sfb.sv``, and the
derivative's design file sets ``SFB_TAPS`` to 8. A check before synthesis stops a build whose
design file selects another tap count than its level, and a check after synthesis stops one whose
netlist does not hold the level's SRAMs (11 or 13). The testbench reads TAPS from ``ID``. The
derivative's cases are generated by the model at TAPS 8 from the same stimuli, into
``tests/cases/t8``.

Speed grade
-----------

Release 1.4 adds ``sfb_135``, the base block at TAPS 6 with a core clock of 135 MHz (7.407 ns),
for IF slices of 67.5 MS/s. It is a drop-in for ``sfb``: the same RTL, registers, ``ID``,
interface, pins, outline, power grid and macro places. The throughput stays one composite sample
every two cycles, now 67.5 MS/s, and the latency stays 49 cycles. ``ring_clk`` stays 25 MHz and
the shift clock 20 MHz.

The grade's trial at global route found no failing endpoint with the base's RTL, so the grade has
no RTL change and no define of its own. Its netlist differs from the base's only in what synthesis
and layout make of the shorter period. The Makefile sets the core period and the bound of the
crossings and asynchronous inputs for each level (8.333 and 8.0 ns for ``sfb`` and ``sfb_t8``,
7.407 and 7.0 ns for ``sfb_135``, 6.666 and 6.5 ns for ``sfb_150``), and the constraints read them
from the environment.

150 MHz derivative
------------------

Release 1.5 adds ``sfb_150``, the block at TAPS 6 with a core clock of 150 MHz (6.666 ns). Its
function, registers, ``ID``, ports, modes and pin order are those of ``sfb``, and the throughput
stays one composite sample every two cycles, now 75 MS/s. ``ring_clk`` stays 25 MHz and the shift
clock 20 MHz. The power limit is 62.5 mW, the base's 50 mW scaled by 150/120, which keeps the
base's energy per composite sample.

Unlike the speed grade, the derivative changes its memories. The measured 512x32 read needs
about 7.58 ns of period and lead (:doc:`design_review`, R22), so the input bins and the coarse
buffer move into 256x32 banks, the macro of the tap banks, and the block holds 16 macros of one
kind. The derivative has its own outline and floorplan (see :doc:`floorplan`).

Memories
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Count
     - Bank
     - Word address
     - Word
   * - Input bins
     - 8
     - ``bin[5:3]``, the coarse group
     - ``{bin[2:0], slot[4:0]}``
     - ``{8'b0, I[11:0], Q[11:0]}``
   * - Tap banks
     - 6
     - ``n mod TAPS``, as in the base
     - ``{node[3:0], branch[2:0]}``
     - ``{8'b0, I[11:0], Q[11:0]}``
   * - Coarse buffer
     - 2
     - ``coarse[2]``
     - ``{coarse[1:0], slot[5:0]}``
     - ``{I[15:0], Q[15:0]}``

Every macro is an ``RM_IHPSG13_2P_256x32_c2_bm_bist``. An input bank holds the eight bins of one
coarse group at 32 samples each, and a coarse bank four coarse bins at 64 samples each, so every
input and coarse bank is full. The instances are ``u_input.g_bank[0..7].u_ram``,
``u_engine.g_tap[0..5].u_ram`` and ``u_coarse.g_bank[0..1].u_ram``. As in the base, port A of
each bank writes and port B reads, and the wrapper ties the read enable of port A and the write
enable of port B low.

The banks keep these rules in every cycle:

- Of the ten banks behind the IDFT (eight input banks and two coarse banks), exactly one is read
  in a cycle that reads the buffers, the bank that holds that cycle's input. An input that reads
  as zero reads no bank.
- At most one input bank and one coarse bank are written in the same cycle, each on its own
  write port.

The bank index of a read travels with the read command through the read pipeline
(``stage3_bank_q``). The read select of the input banks (8 to 1) and of the coarse banks (2 to 1)
sits in the registered stage after the wrappers' read flops, where ``fifo_data`` and
``coarse_data`` take the selected bank's ``read_data``. The IDFT therefore still sees one input or
coarse sample a cycle, four cycles after its command, and the latency is unchanged.

The organization lies behind the define ``SFB_BANKS_256``. The Makefile sets it for this level
alone (``DEFINES_sfb_150``) and passes it to synthesis, the equivalence reference and every
simulation, as it does TAPS, and the derivative's design file ``designs/sfb_150.json`` sets it
too. Without the define the RTL builds the base's memories, and the netlists of ``sfb``,
``sfb_t8`` and ``sfb_135`` synthesized from it are byte for byte their earlier ones. The level
check (``scripts/check_level.py``) stops a build whose design file sets other defines than its
level, and a check after synthesis stops one whose netlist does not hold 16 macros of
``RM_IHPSG13_2P_256x32_c2_bm_bist``. At 6.666 ns the derivative synthesizes to 31,404 cells with
4,627 flops, against 4,248 flops in ``sfb``.

With five more wrappers the derivative has 222 clock gates instead of 207, and every wrapper's
address registers are 8 bits wide. The clock gate table and the Units table give the base's figures.

The derivative's trial at global route (run 27) found no failing class of endpoints with the new
memories and no other RTL change, so it has no timing define and no added pipeline stage.

Scheduling
----------

Round slots
~~~~~~~~~~~

The scheduler starts at most one round in a cycle, and a round's eight reads take eight
consecutive cycles, so rounds follow each other on an 8-cycle grid while the engine is busy. Level
two is either stopped or running. After a reset it is stopped.

While level two is running it takes every second slot, so its rounds start exactly 16 cycles apart
and the composite output keeps its rate. The slots between are level-one slots. While level two is
stopped, level one may start a round in any cycle in which the engine is free.

Level two starts when its current plan has at least one enabled bin, every level-two source of
that plan holds data, and the level-one slots booked while it was stopped have passed (see below).
An active node holds data with at least one written coarse sample. An enabled wide bin holds data
with one stored sample, unless a node's sample has been on the bus, since level two stopped, in a
cycle of the same phase of the 16-cycle pitch as one of the wide bin's samples. Node rounds sent
ahead of the wide carrier's later samples can then hold them up on the bus by a whole burst of node
samples, so such a wide bin holds two samples with up to two active nodes, three with three or
four, and four with more. Level two starts in the first free cycle, at least three cycles after
that condition first holds, in which no level-one node is ready. Level one thus runs as far ahead
as its inputs allow before level two needs it, and each round that it runs in this way delays the
start by 8 cycles. Level two stops after the last round of a plan that has no enabled bin.

While level two is stopped, the first round of each node (a round that becomes ready while fewer
than eight of the node's coarse samples wait for level two) books a level-one slot in the cycle in
which it becomes ready. A round that becomes ready less than 16 cycles after the last booked slot
meets the rounds booked before it, and the rounds that meet in this way form a group. The last slot
of a group of k rounds is booked 16 x (k - 1) cycles after the cycle in which its last round became
ready. A round that becomes ready 16 cycles or more after the last booked slot starts a new group.
The start condition holds no earlier than 22 cycles after the last booked slot. A round of a node
whose results level two does not read books nothing.

The booking models the queue that the nodes' next rounds will meet once level two runs and gives
level one one slot in 16 cycles. Rounds that meet were sent together, and in later periods their
samples may come in another order on the bus, so that every round of the group is ready only when
the group's last round was ready in the first period. The group's rounds then take k consecutive
level-one slots, and the start leaves the round in the last of them the same lead as a node that
arrived alone. A node that arrives alone is never held back by its booking, because its first
coarse sample counts as written 22 cycles after the node becomes ready.

Without loss, and with every carrier at its own rate, the samples of later periods may therefore
come in another order on the bus than in the first period, as long as:

- every round of a group is ready no later than one cycle after the group's last round was ready in
  the first period, counted from the start of its period;
- a round that met no other is ready no later than one cycle after it was ready in the first
  period;
- a wide carrier's sample is held up on the bus only by node samples on its phase, by no more than
  the burst of node rounds covers (seven samples a node).

The three cycles set the phase of the level-one slots. The last source to fill is a node whose
first samples arrived 24 cycles before the condition held, or a wide bin. The node's later rounds,
sent at the carriers' rate on the phase of its first, are ready 3 cycles after their last sample,
and with the wait a level-one slot falls one cycle after that. The round writes its first coarse
sample before level two reads it, with no lead beyond what the start gives, and its last sample
may come one cycle late. With a wait of two the slot would fall exactly on the ready cycle, and
without one two cycles too early, so that the next slot 14 cycles later misses level two. A longer
wait would let the second round of the latency case below into the engine first.

Picking a level-one node
~~~~~~~~~~~~~~~~~~~~~~~~

The pick is made in one cycle from the state of all 72 branches. For each node the scheduler knows
its plan (old or new during a swap), its bins' sample counts and its lead. The lead of node c is the
number of its coarse samples that level two has not yet read, counting each started round as
eight, plus, for a node that only the new plan runs, the old rounds that level two still has to run
before it crosses to the new plan.

- A node is ready when it is active in its plan, every enabled bin of it holds a sample, its lead
  is at most 56 (the coarse buffer keeps 64 samples a bin), and it did not take the slot just
  before.
- A node is due when level two is running, the node is active in its plan, and either every enabled
  bin of it holds a sample and its lead is at most 12, or its lead is at most 1. Only a due node with
  a lead of 1 or less runs with a bin that has no sample.
- Due nodes go first, the one with the lowest lead first, and the lowest index among equal leads.
  Otherwise the ready node that comes first in round-robin order after the node picked last is
  taken. With neither, the slot stays empty.

A node thus never claims a round before its samples have arrived while level two can still wait
for them. A round picked in the level-one slot after level two has read all but one of the node's
coarse samples writes its first result 20 cycles later, in time for the level-two round after next.
A lead of 1 is therefore the last point at which a missing sample costs one zero in its own round
and not a coarse sample at level two. A lead of 12 orders the nodes whose samples are there: seven
due nodes take 7 x 16 = 112 cycles to start, and the last writes its first coarse sample about 20
cycles later, while level two reads one sample of each coarse bin every 16 cycles. Taking the lowest
lead first meets every deadline that any order meets.

Underflow and deficits
~~~~~~~~~~~~~~~~~~~~~~

An enabled bin whose FIFO is empty when its round reads it underflows. The sample reads as zero,
the ``underflow`` status bit is set, and the FIFO still advances, so its count goes negative. The
next writes to that bin are discarded until the count is back at zero. The missing sample thus
costs exactly one zero in its own round, and the bin keeps its alignment with its neighbours. The
credit for the read is returned as usual, because the modulator owes the late sample's slot. A
count never falls below -31; an underflow at -31 still reads zero but leaves the count unchanged.

The coarse buffer works the same way for level two: an active node whose coarse samples are not
written when level two reads them gives a zero, sets ``underflow``, and its late samples are
discarded. A due round at a lead of 1 keeps this from happening for one node whose samples are late.
Several nodes that fall to a lead of 1 without their samples in the same slot cannot all be served,
and the later ones underflow at level two. The modulator's rule in Lead of held-back rounds keeps
the nodes from getting there.

Plan swap
---------

The swap happens at a point in signal time, marked by ``in_superframe`` on the first sample of the
new superframe. The modulator sends every sample of the old superframe before the strobe sample
and every later sample after it. The strobe acts only when a plan is armed and no swap is in
progress. A strobe with no armed plan is an ordinary superframe boundary and changes nothing. A
strobe during a swap changes nothing and sets the ``late_strobe`` status bit.

When the strobe acts, the armed plan becomes the new plan, ``armed`` clears and ``swap`` sets. The
strobe sample and every later sample are written under the new plan. The scheduler counts, from the
samples already stored:

- for each node that the old plan runs, its old rounds R1(c), which is the number of stored samples
  of its lowest enabled bin that no round has claimed;
- for level two, its old rounds R2, taken from the lowest coarse bin that has an old source: the
  unclaimed samples of its wide bin, or the unclaimed coarse samples of its node (a started round
  counts as eight) plus 8 x R1(c). With no old source, R2 is 0.

R2 is also 0 when level two is stopped at the strobe and the old plan cannot meet level two's start
condition, counting for each node the rounds that it has started and those that the stored samples
of its lowest bin will give. Level two would never start on such a plan, because no sample of the
old superframe can follow the strobe, so the plan gives no composite sample and level two waits for
the sources of the new plan.

Node c runs its next R1(c) rounds in the old plan and the rest in the new one. Level two runs its
next R2 rounds in the old plan and then crosses to the new plan. Level one crosses before level two
while the modulator keeps to its rules. The swap ends when level two has crossed and every R1(c) is
zero. Until then both plans are live, and the core holds back the acknowledge of a new ring
transfer, so the ring keeps its data and nothing is lost.

Once level two has crossed, it reads no result of a node that the new plan does not run. Such a
node's coarse samples are dropped, and its lead is 0. Its old rounds still run, so that its FIFOs
empty and the swap ends: the node counts as ready as soon as its slot comes, with every enabled bin
stored or not, and it is never due. A bin without a sample then underflows as usual.

A node that the new plan starts begins with zero history. A node that the new plan stops is not
flushed, and its state stays in the tap banks until it is started again. A node that both plans run
keeps its history.

Regrouping and credits
~~~~~~~~~~~~~~~~~~~~~~

A coarse bin whose ``divided`` bit differs between the old and the new plan is changed. For a
changed group the new plan's FIFOs are empty at the strobe, because a plan that divides the group
enables none of bin 8c+4, and a plan that does not divide it enables no other of its bins. So:

- the modulator restarts that group's credit count at 32 at the strobe;
- the block returns no credit for the old plan's reads of that group;
- credits for that group that are not yet on ``in_credit`` when the strobe is registered are
  dropped.

Credits already in flight can still appear in the strobe's cycle and the next one. The modulator
ignores credits for a changed group from the strobe's cycle to the eighth cycle after it, and the
block puts no new-plan credit for a changed group on ``in_credit`` before the ninth cycle after the
strobe.

Lead at a regrouping strobe
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A new node can only write its first coarse sample after its first inputs have arrived and it has
had a level-one slot. Level two must not reach the new plan before that. The modulator therefore
keeps these rules at a strobe that starts any level-one node:

- the old plan holds at least 20 level-two rounds (320 cycles) of signal that level two has not
  read, counted at the strobe;
- the first sample of every enabled bin of each node that the strobe starts is sent within 96
  cycles of the strobe.

A new node's lead is the old rounds that level two has left. Its first inputs are there within 96
cycles, while level two still has at least 14 old rounds to run, so it is ready with a lead above 12
and runs in round-robin order, and it goes first once its lead is 12. Seven new nodes then start
within 112 cycles and write their first coarse samples before level two crosses.

A strobe after a reset, or from a plan without enabled bins, meets no such rule, because level two
is stopped and waits for every source of the new plan before it runs.

Lead of held-back rounds
~~~~~~~~~~~~~~~~~~~~~~~~

The modulator holds a node back when it sends the node's round later than the carrier's own rate
allows, because older samples of another bin must go first. A node whose next samples come late
waits for them until its lead is 1. This serves one late node, but not several at once. Level one
has one slot in 16 cycles while level two runs, so rounds of n nodes that become available
together take n level-two rounds to start, and no order of the slots serves them all if their
leads are below n. This happens wherever the modulator holds node rounds back and then sends them
together:

- at an ordinary superframe boundary, or a strobe that keeps the nodes running, where node rounds
  of the new superframe wait for old samples of another bin, such as those of a lean wide carrier;
- between boundaries, where the nodes have sent every round of their superframe while a lean wide
  carrier catches up, and their leads drain together.

The modulator therefore keeps this rule, with n the number of active nodes of the plan: when it
sends the rounds of nodes that it has held back, each of those nodes has at least 2n + 1 level-two
rounds (16 cycles each) of signal in the block that level two has not read. At an ordinary
superframe boundary where node rounds of the new superframe wait for old samples of another bin,
the strobe sample must be sent while level two still has at least 2n + 1 rounds of the old
superframe to read. A boundary at which every carrier keeps its own rate holds no round back. The
bound counts one level-one slot for each node, up to n level-two rounds while the bus carries up
to two rounds of every node (14 cycles a node), and one for the phase of the slots. A modulator
that keeps each carrier at least 2n + 1 level-two rounds ahead of level two meets the rule
everywhere.

Input buffer and credits
------------------------

Each bin index has a 32-sample FIFO in the input SRAMs, with a write pointer, a read pointer and a
signed count. A sample on the port is written when its bin is enabled in the write-side plan (the
plan of the superframe being written) and its FIFO is not full. A sample for a disabled bin or a
full FIFO is dropped and sets the ``overflow`` status bit. In the metal revisions a drop for a
disabled bin also sets ``disabled_drop``. A sample written while the count is negative is
discarded, as described above.

A round claims its samples in the cycle in which it starts, although it reads them over the next
eight cycles. Counts, readiness, underflows and the old-round counts of a swap all follow the
claims, so a round sees only the samples written before the cycle in which it starts. A bin that
underflows in a round's claim reads as zero even if its sample arrives before the read, and that
sample is then discarded. The credit for a round is returned after its last read, so no slot is
written again before it has been read.

Credits are counted per coarse group. A credit for group c means one free slot in every enabled bin
of that group, or in bin 8c+4 alone for an undivided group. The block returns one credit for group c
after each level-one round of node c has read its bins, and one after each level-two read of wide bin
8c+4. Credits wait in a pending count for each group and leave one a cycle on ``in_credit``, the
groups taking turns in round-robin order. After a core reset every group has 32 pending credits.

Coarse buffer and output
------------------------

The coarse buffer keeps 64 coarse samples for each coarse bin as a circular buffer. A level-one
round writes its eight results in branch order, and level two reads one sample of each active node
per round.

The output stage takes the eight results of a level-two round, which arrive one a cycle, and puts
them on ``out_data`` one every two cycles with ``out_valid`` high for one cycle each. Result j
leaves 2j cycles after result 0. Result 0 goes straight to the port register, and the others pass
through a line of four entries that shifts only on level-two results. Up to result 4, result j is
in entry j when it leaves. Once the round's last result is in, the line holds still with result j
in entry 8 - j. This needs a round's results on consecutive cycles and the next round's at least 16
cycles after the first, which an assertion in the output stage checks. While level two is stopped
``out_valid`` is low.

Latency
-------

We count from the cycle in which the last input sample that a level-one round needs is accepted on
the port, to the cycle in which ``out_data`` first carries a composite sample computed from that
round, with the engine otherwise idle and the buffers empty (the first round after a reset). The
filter's own group delay is excluded. The limit is 52 cycles. The pipeline gives 49:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - sample on the port
   * - 1
     - port register, FIFO count updated
   * - 2
     - SRAM write, node ready
   * - 3
     - pick
   * - 4 to 11
     - read commands for inputs 0 to 7
   * - 8 to 15
     - inputs at the IDFT (read latency 4)
   * - 19 to 26
     - branch samples from the IDFT
   * - 23 to 30
     - coarse results from the engine (engine latency 4), written to the coarse buffer
   * - 24
     - coarse count updated, level two's sources hold data
   * - 25 to 27
     - start wait (see Round slots)
   * - 28
     - level two starts
   * - 29 to 36
     - read commands for the coarse bins
   * - 44
     - first branch sample of level two
   * - 48
     - first composite result
   * - 49
     - ``out_data``

The testbench measures this on the latency run and prints ``FIGURE latency_cycles N``. Every
level gives 49 cycles, ``sfb_150`` included, whose bank selects sit in the existing read stage
with no added pipeline stage.

A plan with several nodes gives the same 49 cycles when no first rounds meet (see Round slots),
because no booking then holds the start back. The scheduler case ``latency_nodes`` (nodes 6 and 7
half a period apart, each at the carriers' rate) is run as a latency test and gives 49 cycles.

Where the last group of first rounds to be booked has k rounds, level two starts 16 x (k - 1)
cycles later, counted from the cycle in which the group's last round became ready. The latency is
then 49 + 16 x (k - 1) cycles, 65 for two nodes on one phase (case ``start_pair``) and 145 for seven
(``start_seven``). These figures hold for every order of the later periods' samples that the
conditions in Round slots allow.

A wide bin that is the last source to fill starts level two on its own first sample, and the first
composite sample then leaves 27 cycles after that sample. Where the wide carrier's first sample
comes more than 22 cycles after the last sample of the last node's first round, it sets the
latency. In the case ``latency_wide`` (node 1 and wide bin 60, whose samples never share a phase)
the wide carrier's first sample comes 24 cycles after the node's last, and the latency from the
node's last sample is 51 cycles. A wide bin whose phase node samples have used holds its second,
third or fourth sample before the start (see Round slots), which is 16, 32 or 48 cycles later at
the carrier's rate.

Rounds of the next period that become ready before level two starts run first, each delaying the
start by 8 cycles. Level two keeps its 16-cycle pitch from its start, so every later composite
sample of the plan comes as late as the first, until level two stops.

Clocks, resets and crossings
----------------------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - Case analysis
   * - ``func``
     - 8.333 ns, 7.407 ns in ``sfb_135``, 6.666 ns in ``sfb_150``
     - 40 ns
     - ``scan_en`` 0, ``scan_mode`` 0
   * - ``shift``
     - 50 ns
     - 50 ns
     - ``scan_en`` 1, ``scan_mode`` 1

There is no divided or generated clock. Each reset goes through its own ``sfb_reset_sync``
(asynchronous assertion, release after two clock edges), which ``scan_mode`` bypasses so that the
tester drives the reset directly.

Clock gates are ``sg13g2_slgcp_1`` cells behind ``sfb_clock_gate``, with ``scan_en`` on the test
enable. They clock the register groups below, which hold their value in most cycles. A gate
replaces its group's data-path enable, so the group has no branch that holds its value and loads
what the enable selects. A fault that holds a gate's enable high therefore changes what the group
stores, so that a test can find it. Beside a hold branch the same fault would change nothing. The
library's fanout limit of 8 applies to clock nets, so each bin of the input buffer has two gates,
and the gates of larger groups reach their flip-flops through the clock tree's buffers. Widths are
the RTL's at TAPS 6. Synthesis drops the bits of the accumulators and of the final sum that no
result uses, which leaves 432 and 44 flip-flops behind those two gates.

.. list-table::
   :header-rows: 1

   * - Group
     - Width
     - Gate
     - Enable
     - Loads
   * - ``port_bin_q``, ``port_superframe_q``, ``port_data_q``
     - 31
     - ``u_input.u_port_gate``
     - ``in_valid``
     - the sample on the port
   * - ``fill_q`` of bin b
     - 6 in each of 64 bins
     - ``u_input.g_bin[b].u_fill_gate``
     - a write or a claim changes the count (``fill_up[b] ^ fill_down[b]``), or the reset is
       asserted and the count is not at its reset value
     - the count plus 1 on a write, minus 1 on a claim
   * - ``write_pointer_q`` of bin b
     - 5 in each of 64 bins
     - ``u_input.g_bin[b].u_pointer_gate``
     - a sample is stored into bin b
     - the pointer plus 1
   * - ``u_input.round_zero_q``
     - 8
     - ``u_input.u_round_gate``
     - ``read_first``
     - the starved inputs of the round that starts
   * - shadow plan
     - 72
     - ``u_scheduler.u_shadow_gate``
     - a legal plan is committed
     - the committed plan
   * - old and new plans, lowest bins, strobe reference
     - 176
     - ``u_scheduler.u_plan_gate``
     - the strobe acts
     - the new plan into the old, the shadow plan into the new
   * - pre-adder and rotation stages
     - 166
     - ``u_idft.u_pipeline_gate``
     - an input or a scaled input is valid
     - the next stage
   * - accumulators
     - 544
     - ``u_idft.u_accumulator_gate``
     - a term is valid
     - the sums with the new term
   * - output buffer, ``branch_data``
     - 297
     - ``u_idft.u_buffer_gate``
     - the last term of a round, the start of an unload, or a branch sample leaves
     - the round's branch samples, or the next shift
   * - operands of pair i (sample and two coefficients)
     - 56 in each of 3 pairs
     - ``u_engine.g_pair[i].u_operand_gate``
     - ``branch_valid``
     - the branch sample, the taps' coefficients and selects
   * - pair sums of pair i
     - 54 in each of 3 pairs
     - ``u_engine.g_pair[i].u_sum_gate``
     - the operands are valid
     - the sums of the pair's products
   * - final sum
     - 58
     - ``u_engine.u_total_gate``
     - the pair sums are valid
     - the sum over the pairs
   * - ``result_data``
     - 32
     - ``u_engine.u_result_gate``
     - the final sum is valid
     - the rounded result
   * - result line ``delay_q``
     - 128
     - ``u_output.u_delay_gate``
     - a level-two result is valid
     - the result, the line shifted by one entry
   * - ``out_data``
     - 32
     - ``u_output.u_data_gate``
     - a round starts or a result is emitted
     - result 0 at the start, the buffered result otherwise
   * - ``write_address_q``, ``write_data_q``
     - 9 + 32 (8 + 32 at the taps)
     - ``<wrapper>.u_write_gate``
     - ``write_enable``
     - the write address and data
   * - ``read_address_q``
     - 9 (8 at the taps)
     - ``<wrapper>.u_read_gate``
     - ``read_enable``
     - the read address
   * - ``read_data``
     - 32
     - ``<wrapper>.u_capture_gate``
     - ``capture_enable_q``, which is ``read_enable_q`` one cycle later
     - the macro's output pins, with no logic between the pin and the flop
   * - ``u_coarse.round_zero_q``
     - 8
     - ``u_coarse.u_round_gate``
     - ``read_first``
     - the starved coarse bins of the claim
   * - ``u_idft.round_q``
     - 13
     - ``u_idft.u_round_gate``
     - ``read_valid && read_first``
     - the descriptor of the round that starts
   * - ``u_idft.pending_q``
     - 13
     - ``u_idft.u_pending_gate``
     - ``term_valid_q && term_index_q == 0``
     - ``round_q``
   * - ``u_scheduler.level2_rounds_q``, ``level2_old_q``
     - 9 + 1
     - ``u_scheduler.u_level2_gate``
     - ``strobe_acts || (claim_level2 && level2_old_q)``
     - R2 at the strobe, else R2 less one
   * - ``u_scheduler.g_node[c].old_rounds_q``, ``node_old_q``
     - 6 + 1 for each of 8 nodes
     - ``u_scheduler.g_node[c].u_rounds_gate``
     - ``strobe_acts || (claimed_now[c] && node_old_q)``
     - R1 at the strobe, else R1 less one
   * - ``u_scheduler.g_node[c].backlog_q``
     - 8 for each of 8 nodes
     - ``u_scheduler.g_node[c].u_backlog_gate``
     - ``claimed_now[c] || (claim_level2 && claim_coarse_q[c] && backlog_q != -DEFICIT_LIMIT)``
     - the backlog plus 8 at a level-one claim, else less one
   * - ``u_scheduler.claim_fifo_q``, ``claim_coarse_q``, ``round_level2_q``, ``round_node_q``,
       ``round_phase``, ``round_depth``
     - 8 + 8 + 1 + 4 + 4 + 4
     - ``u_scheduler.u_round_gate``
     - ``round_start``
     - the descriptor and claims of the round that starts
   * - ``u_scheduler.after_last_q``
     - 8
     - ``u_scheduler.u_after_last_gate``
     - ``level1_pick``
     - the nodes after the one picked
   * - ``u_scheduler.u_credit.changed_q``
     - 8
     - ``u_scheduler.u_credit.u_changed_gate``
     - ``strobe_acts``
     - the groups that the strobe changes
   * - ``u_scheduler.u_credit.after_last_q``
     - 8
     - ``u_scheduler.u_credit.u_sent_gate``
     - ``send``
     - the groups after the one sent
   * - ``u_ring.staged_divided_q``
     - 8 on ``ring_clk``
     - ``u_ring.u_divided_gate``
     - ``divided_write``
     - the divided mask from the shift register
   * - ``command_capture_q``
     - 74
     - ``u_ring.u_command_capture_gate``
     - the synchronized command request, in its first cycle
     - the staged command and plan
   * - ``shift_q`` (on ``ring_clk``)
     - 32
     - ``u_ring.u_shift_gate``
     - a read load or a data bit of a frame
     - the register read, or the next ring bit
   * - ``staged_enabled_low_q`` (on ``ring_clk``)
     - 32
     - ``u_ring.u_enabled_low_gate``
     - a write of the low enable register
     - the shift register
   * - ``staged_enabled_high_q`` (on ``ring_clk``)
     - 32
     - ``u_ring.u_enabled_high_gate``
     - a write of the high enable register
     - the shift register

The fill's gate also opens while the reset is asserted and the count is not yet at its reset
value of 31. The reset acts without it, but a simulation that starts every register at zero with
the reset already low sees no reset edge, and the count then needs a clock edge to reach 31. Once
there the gate stays shut, also in the two cycles in which the core reset outlasts the port's.

The port registers load only when a sample is offered. Every use of them waits for the registered
valid bit, so their value in the other cycles does not matter.

In the table, ``<wrapper>`` stands for each of the 11 SRAM wrappers (``u_input.g_bank[0..3].u_ram``,
``u_coarse.u_ram`` and ``u_engine.g_tap[0..5].u_ram``). Their address registers are 9 bits wide
in the 512-word wrappers and 8 bits in the tap banks. The capture flops still take the macro's
output pins with no logic in between, since the gate acts on their clock only. The SRAMs' own
clock pins are not gated.

In the scheduler, ``level1_pick`` is ``level1_window & pick_any``, where ``pick_any`` is
``|due_q | |candidates``. A node is picked whenever one is due or a candidate, so this equals
``level1_window & |pick`` but does not wait for the comparisons of the due keys, which leaves the
gates' enables early in the cycle.

The staged divided mask is a source of the qualified crossing to ``u_ring.command_capture_q``,
like the two enable masks, which were gated already. A write is accepted only while no transfer
is pending, so the mask stays stable while the request is in flight.

These groups of eight bits or more hold their value in at least a quarter of the workload's
cycles but have no gate, because they have no load condition to replace:

.. list-table::
   :header-rows: 1

   * - Group
     - Width
     - Hold share
     - Reason
   * - ``u_coarse.coarse_data``
     - 32
     - 67%
     - It takes the wrapper's ``read_data`` at every edge and has no load condition. With the
       capture flops gated, it only repeats their held value. A gate would need a new flop of
       the read enable, delayed once more, whose only purpose is power.
   * - ``u_input.fifo_data``
     - 24
     - 54%
     - It takes the selected bank's ``read_data`` at every edge and has no load condition. With the
       capture flops gated, it only repeats their held value.
   * - ``u_scheduler.ready_q``
     - 8
     - 97%
     - It takes ``ready_next`` at every edge and has no load condition.
   * - ``u_scheduler.due_q``
     - 8
     - 100%
     - It takes ``due_next`` at every edge and has no load condition.
   * - ``u_scheduler.just_before_q``
     - 8
     - 92%
     - It is cleared at every edge and set for one node in the cycle of a round's last input.
       It has no load condition.

The ring and the core exchange two four-phase transfers, each of held data qualified by a
synchronized request:

- the command transfer, from the ring to the core, carries a command (commit, clear) and the
  72-bit staged plan;
- the status transfer, from the core to the ring, carries the 7-bit status word (8 bits in the
  metal revisions) and repeats whenever the previous one has finished, so the ring's copy is
  always recent.

The requester holds the data and raises its request, the other side takes the data once the
synchronized request is high and raises its acknowledge, the requester drops the request, and the
other side drops its acknowledge. Every synchronizer has two stages. These rules make a reset of
either side alone safe:

- The ring's staging registers have no reset, and the core acts on a captured command only if the
  synchronized request is still high two cycles after the capture. A ring reset in mid-transfer
  therefore aborts it, and cannot arm a cleared plan.
- The synchronizer of each acknowledge that a requester watches resets to 1, so after its own reset
  a requester raises no request until it has seen the other side's real acknowledge low. A stale
  acknowledge thus cannot complete a new transfer, however short the reset.
- After a core reset the core also waits 16 ``clk`` cycles before its first status request. A
  request cut off by the reset can still be taken and acknowledged by the ring up to two ring
  periods later, and the reset value of the acknowledge synchronizer alone does not cover that.
  That acknowledge must reach the core before the 14th ``clk`` edge after the reset's release, whose
  sample decides the first request, and the reset lasts at least one ``clk`` period. The wait
  therefore holds while two ring periods and two crossing bounds fit in 15 ``clk`` periods, that is
  for ring periods up to about 54 ns in ``sfb`` and ``sfb_t8``, 48 ns in ``sfb_135`` and 43 ns in
  ``sfb_150``.
- The synchronizer of each request resets to 0, so an acknowledger acts on a request that was
  waiting across its own reset. A core reset while the core's acknowledge is high can repeat the
  command that was acknowledged. A repeated commit arms the same plan again and a repeated clear
  clears again, so the repeat is harmless.
- While a swap is in progress the core takes no command, and the ring keeps its request up.

Every crossing and asynchronous input has ``set_max_delay`` of at most 8.0 ns, of at most 7.0 ns in
``sfb_135`` and of at most 6.5 ns in ``sfb_150``. The reset behaviour of each domain alone is
listed in :doc:`interface`.

Metal revisions
~~~~~~~~~~~~~~~

The metal revisions ``sfb_m1`` and ``sfb_eco_m1`` are built from a patched copy of the RTL and are
to be implemented on the routed layouts of ``sfb`` and ``sfb_eco`` with spare cells, changing metal
layers only. We therefore kept the change to four flip-flops and a little logic:

- ``STATUS`` bit 9, ``disabled_drop``, is a sticky bit for a sample dropped because its bin is
  disabled in the plan of the write decision. ``overflow`` is still set by every drop.
- The status word gains this bit as its bit 7, so the status transfer carries 8 bits and the
  ring's hold and capture registers each gain one flip-flop. The ring places it at ``STATUS``
  bit 9, above ``write_refused`` and ``pending``, which keep their places.
- ``STATUS`` bits 31:28 read the constant 1, the metal revision. The ``ID`` register does not
  change.

The drop for a disabled bin is registered in the input buffer beside the ``overflow`` event, from
the plan selection that the accept decision uses and on the same edge. Both sticky bits in the
scheduler then load on one edge, and the status hold register samples them together, so no status
word shows ``disabled_drop`` without ``overflow``. An event taken one stage earlier would set bit 9
a cycle ahead of bit 5, and a word sampled in that cycle would show bit 9 alone.

The base revisions keep the unpatched RTL and read 0 in ``STATUS`` bits 9 and 31:28.

Scan
----

Every flip-flop is on one of eight scan chains, stitched by location after the first global
placement. Chains 0 to 6 are on ``clk`` and chain 7 on ``ring_clk``, so no chain mixes clocks and
no lockup latches are needed. No chain ends on a synchronizer's first stage. ``scan_en`` selects
the shift path and opens every clock gate, and ``scan_mode`` bypasses the reset synchronizers.

``scan_mode`` is set by the tester before a test and is otherwise held low. With ``scan_mode`` high
and ``scan_en`` low (capture) the block runs its function, but each reset acts and releases at the
port's own edges, with no minimum width and no two-edge delay. The rule that a port accepts nothing
until the second edge after a reset's release then does not apply.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Input bin buffers
     - ``sfb_input_buffer``
     - port registers, four 512x32 SRAMs, 64 FIFOs, overflow and deficit handling
   * - Node scheduler
     - ``sfb_scheduler``
     - active and shadow plans, commit check, readiness, the one-cycle pick, swap control, leads,
       credits
   * - Streaming IDFT
     - ``sfb_idft``
     - input select and scaling, 8-point IDFT, one input and one output a cycle
   * - Polyphase engine
     - ``sfb_engine``
     - TAPS tap banks, 2 x TAPS multipliers, coefficient tables, adder tree, rounding
   * - Coarse buffer
     - ``sfb_coarse_buffer``
     - one 512x32 SRAM, 64 samples for each coarse bin
   * - Output stage
     - ``sfb_output``
     - four-entry result line, the two-cycle cadence, port registers
   * - Register ring
     - ``sfb_ring``
     - ring shift path, registers, plan staging, both transfers on the ring side
   * - Wrappers
     - ``sfb_sram_2p``, ``sfb_clock_gate``, ``sfb_sync``, ``sfb_reset_sync``
     - every macro, clock gate and synchronizer cell

Unit interfaces
~~~~~~~~~~~~~~~

These internal interfaces fix the pipeline. Every signal is registered by the unit that drives it.

Read commands, from the scheduler to the input buffer, the coarse buffer and the IDFT, one a cycle
during a round:

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Meaning
   * - ``read_valid``
     - 1
     - a read of input k in this cycle
   * - ``read_first``
     - 1
     - k is 0; the round's descriptor below is valid
   * - ``read_source``
     - 2
     - 0 zero (disabled bin, no access), 1 narrow bin, 2 wide bin, 3 coarse buffer
   * - ``read_bin``
     - 6
     - bin index, for sources 1 and 2
   * - ``read_coarse``
     - 3
     - coarse bin, for source 3
   * - ``round_level2``
     - 1
     - the round is level two (node 8)
   * - ``round_node``
     - 4
     - node, 0 to 8
   * - ``round_phase``
     - 4
     - ``n mod TAPS``
   * - ``round_depth``
     - 4
     - ``min(n, TAPS - 1)``

The input buffer and the coarse buffer return each read four cycles after its command, as
``fifo_data`` (24 bits) with ``fifo_zero``, and ``coarse_data`` (32 bits) with ``coarse_zero``. A
zero flag is set on an underflow. The IDFT delays the command by the same four cycles to select and
scale its input. It passes its branch samples to the engine as ``branch_valid``, ``branch_data``
(24 bits), ``branch_index`` and the round descriptor, and tells the engine three cycles ahead which
word it will need. The engine returns each result four cycles after its branch sample as
``result_valid``, ``result_data`` (32 bits), ``result_level2``, ``result_node`` and
``result_branch``. Level-one results go to the coarse buffer, level-two results to the output
stage.
