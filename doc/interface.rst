Woad-SFB interface
==================

This note gives what is seen at the ports and in the registers of ``woad_sfb``. It is complete
enough to verify the block from, together with the arithmetic in :doc:`specification`.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - south
     - core clock, 120 MHz (135 MHz in the speed grade ``sfb_135``)
   * - ``rst_n``
     - in
     - 1
     - async
     - south
     - core reset, active low
   * - ``in_valid``
     - in
     - 1
     - clk
     - south
     - sample valid
   * - ``in_data``
     - in
     - 24
     - clk
     - south
     - I in [23:12], Q in [11:0]
   * - ``in_bin``
     - in
     - 6
     - clk
     - south
     - bin index
   * - ``in_superframe``
     - in
     - 1
     - clk
     - south
     - first sample of a new superframe, with ``in_valid``
   * - ``in_credit``
     - out
     - 4
     - clk
     - south
     - [3] valid, [2:0] coarse group
   * - ``out_valid``
     - out
     - 1
     - clk
     - south
     - composite sample valid
   * - ``out_data``
     - out
     - 32
     - clk
     - south
     - I in [31:16], Q in [15:0]
   * - ``ring_clk``
     - in
     - 1
     -
     - west
     - ring clock, 25 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - west
     - ring reset, active low
   * - ``ring_in_data``, ``ring_in_frame``
     - in
     - 1 each
     - ring_clk
     - west
     - serial ring input and its frame marker
   * - ``ring_out_data``, ``ring_out_frame``
     - out
     - 1 each
     - ring_clk
     - west
     - serial ring output and its frame marker
   * - ``scan_en``
     - in
     - 1
     -
     - west
     - shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - west
     - test mode, static; bypasses the reset synchronizers
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     -
     - west
     - chains 0 to 6 on ``clk``, chain 7 on ``ring_clk``

Every input is sampled on the rising edge of its clock, and every output changes only after the
rising edge of its clock.

Modulator bus
-------------

A sample is transferred in every ``clk`` cycle in which ``in_valid`` is high. ``in_bin`` names its
bin, and ``in_superframe`` marks the first sample of a new superframe. The samples of one bin are
sent in signal-time order, and the strobe sample comes after every sample of the old superframe and
before every sample of the new one.

The modulator keeps a credit count for each of the eight coarse groups and sends a sample of group
c only while that count is above zero. Each sample of an enabled bin of an undivided group costs
one credit, and each round of samples of a divided group (one sample of every enabled bin) costs
one credit. A credit is returned on ``in_credit`` with bit 3 high and the group in bits 2:0, at
most one a cycle. After a core reset the modulator's counts are zero, and the block returns 32
credits for every group, one a cycle.

A sample for a disabled bin, or one that finds its FIFO full, is dropped and sets ``overflow``. In
the metal revisions a sample dropped because its bin is disabled also sets ``disabled_drop``, so the
two causes can be told apart. A bin whose sample has not arrived when its round is due reads as zero
for that round and sets ``underflow``. Its late sample is discarded on arrival, so the bin stays
aligned with its neighbours, and the credit for it is returned with the round.

Plans change at a strobe only when a plan is armed (see the register ring below). The modulator
switches its own carrier plan at the strobe only after it has read back ``armed``. At a strobe that
changes coarse bin c between divided and undivided, the modulator restarts group c's count at 32
and ignores credits for group c from the strobe's cycle to the eighth cycle after it. At a strobe
that starts a level-one node, the old plan must hold at least 20 level-two rounds of signal that the
block has not read, and the first sample of every enabled bin of each node that the strobe starts
must follow within 96 cycles. Both rules are derived in :doc:`specification`.

The modulator holds a node back when it sends the node's round later than the carrier's own rate
allows, because older samples of another bin must go first. With n active nodes in the plan, every
node that it holds back must have at least 2n + 1 level-two rounds (16 cycles each) of signal ahead
of level two when the modulator sends that node's next rounds. At an ordinary superframe boundary
where node rounds of the new superframe wait for old samples of another bin, the strobe sample must
be sent while level two still has at least 2n + 1 rounds of the old superframe to read. A boundary
at which every carrier keeps its own rate holds no round back. The rule also applies between
boundaries where the nodes wait for a lean wide carrier. A modulator that keeps every carrier
2n + 1 level-two rounds ahead meets the rule everywhere. Below it, the later nodes underflow at
level two (see :doc:`specification`, Lead of held-back rounds).

DAC bus
-------

``out_valid`` is high for one cycle in every two once level two runs, and ``out_data`` carries one
composite sample with it. ``out_data`` holds its last value while ``out_valid`` is low. ``out_valid``
is low after a reset until level two starts on the first plan whose sources all hold data (the
start condition is in :doc:`specification`, Round slots), and whenever the active plan enables no
bin.

The first composite sample of a plan started after a reset, or from a plan without enabled bins,
leaves 49 cycles after the last sample of the last node's first round, where no first rounds meet.
First rounds meet when each becomes ready less than 16 cycles after the level-one slot booked for
the one before (see :doc:`specification`, Round slots). Where the last group of rounds that meet
has k rounds, the first composite sample leaves 16 x (k - 1) cycles later, up to 96 cycles later
with seven nodes. A wide carrier whose first sample is the last input to arrive sets the start
instead: the first composite sample leaves 27 cycles after that sample, or after the carrier's
second, third or fourth sample where node samples have been on the bus on its phase. Rounds of the
next period that are ready before level two starts delay it by 8 cycles each. Every later composite
sample of the plan keeps the offset of the first, which the modulator's frame timing must allow
for.

These offsets hold, and no sample is lost, for every order of later samples on the bus in which
each carrier keeps its own rate, every round of a group of rounds that met is complete no later
than one cycle after the group's last round was complete in the first period, every other round no
later than one cycle after its own first-period time, and a wide carrier's sample is held up only
by node samples on its phase (see :doc:`specification`, Round slots and Latency).

Register ring
-------------

The ring is a daisy chain of the eight banks of an ASIC on ``ring_clk``. Each bank passes every bit
from ``ring_in_*`` to ``ring_out_*`` one ``ring_clk`` cycle later. A frame is 40 bits, sent least
significant bit first, with ``ring_in_frame`` high on every one of them. Frames are separated by at
least one cycle with ``ring_in_frame`` low. ``ring_out_data`` is 0 while ``ring_out_frame`` is low.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 3:0
     - ``hop``
     - banks still to pass; the bank that sees 0 is the target
   * - 4
     - ``write``
     - 1 write, 0 read
   * - 7:5
     - ``address``
     - register
   * - 39:8
     - ``data``
     - write data, or read data on the way back

Every bank forwards the frame with ``hop`` decreased by one, so the target forwards it with 15 and
no later bank of the chain takes it. On a read the target replaces ``data`` with the register's
value, taken whole when the address has arrived. On a write the target forwards the frame
unchanged and writes the register after bit 39. A frame that ends before bit 39 writes nothing and
is never refused.

Registers
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0
     - ``ID``
     - read
     - ``32'h5346_4200 + TAPS``, which is ``32'h5346_4206`` in ``sfb`` and ``32'h5346_4208`` in
       ``sfb_t8``
   * - 1
     - ``ENABLE_LO``
     - read, write
     - staged ``enabled[31:0]``
   * - 2
     - ``ENABLE_HI``
     - read, write
     - staged ``enabled[63:32]``
   * - 3
     - ``DIVIDED``
     - read, write
     - staged ``divided[7:0]`` in bits 7:0, other bits read 0
   * - 4
     - ``COMMAND``
     - write
     - bit 0 commit, bit 1 clear; reads 0
   * - 5
     - ``STATUS``
     - read
     - see below
   * - 6, 7
     -
     -
     - read 0, writes ignored

The staging registers have no reset. A write to ``COMMAND`` with bit 0 or bit 1 set starts a
command transfer to the core. While it is pending, writes to addresses 1 to 4 are refused and set
``write_refused``. A commit checks the staged plan (rules in :doc:`specification`), and either arms
it or refuses it. A clear clears ``refused``, ``underflow``, ``overflow``, ``disabled_drop``,
``late_strobe`` and ``write_refused``. With both bits set, the clear is done first. A clear clears
``write_refused`` when its ``COMMAND`` write ends, and a write refused after that sets it again.

.. list-table::
   :header-rows: 1

   * - ``STATUS`` bit
     - Name
     - Meaning
   * - 0
     - ``armed``
     - a legal plan is armed and waits for a strobe
   * - 1
     - ``refused``
     - the last commit was illegal (cleared by a legal commit or a clear)
   * - 2
     - ``swap``
     - a swap is in progress
   * - 3
     - ``running``
     - level two runs and ``out_valid`` toggles
   * - 4
     - ``underflow``
     - sticky: an enabled bin or node had no sample when read
   * - 5
     - ``overflow``
     - sticky: a sample was dropped
   * - 6
     - ``late_strobe``
     - sticky: a strobe came during a swap
   * - 7
     - ``write_refused``
     - sticky: a ring write came while a command was pending
   * - 8
     - ``pending``
     - a command is in flight, or the status below does not yet show its outcome
   * - 9
     - ``disabled_drop``
     - sticky: a sample was dropped because its bin is disabled
   * - 27:10
     -
     - 0
   * - 31:28
     - ``revision``
     - metal revision, constant

The metal revisions ``sfb_m1`` and ``sfb_eco_m1`` add ``disabled_drop`` and the revision field, and
change nothing else. The base revisions read 0 in both.

.. list-table::
   :header-rows: 1

   * - Revision
     - Bit 9
     - Bits 31:28
   * - ``sfb``, ``sfb_eco``
     - 0
     - 0
   * - ``sfb_m1``, ``sfb_eco_m1``
     - ``disabled_drop``
     - 1

The revision field reads the same value at all times, in and after either reset. ``overflow`` keeps
its meaning in every revision and is set by every drop, so ``disabled_drop`` is never seen without
``overflow``. A sample is dropped for a disabled bin in the plan that the write decision uses, which
is the armed plan for the sample of a strobe that acts and the write-side plan for every other
sample.

Bits 0 to 6 and bit 9 are the core's, copied to the ring by the repeating status transfer. A read
of ``STATUS`` shows the core's bits as they stood at most 12 ``ring_clk`` periods and 12 ``clk``
periods before its address arrived. After a reset of either domain this holds once the first status
word that the core sends after the release has arrived.
``pending`` stays high until the command transfer has finished and two further status words have
arrived, so when it is low the core's bits show the command's outcome. A plan change is therefore:
write ``ENABLE_LO``, ``ENABLE_HI`` and ``DIVIDED``; write ``COMMAND`` with both bits set; read
``STATUS`` until ``pending`` is low; strobe at the next superframe if ``armed`` is set, or correct
the plan if ``refused`` is set.

Resets
------

Each domain can be reset alone. No port accepts a transfer while the logic behind it is in reset:
the core ignores ``in_valid`` from the assertion of ``rst_n`` up to and including the second
``clk`` edge after its release, and the ring ignores its inputs likewise for ``ring_rst_n`` and
``ring_clk``.

.. list-table::
   :header-rows: 1

   * - Event
     - Core (``clk``)
     - Ring (``ring_clk``)
   * - ``rst_n`` alone
     - Plans cleared, nothing armed, no swap, level two stopped, FIFOs and coarse buffer empty,
       sticky bits cleared (``disabled_drop`` included). ``in_credit`` and ``out_valid`` low. After
       release, 32 credits for each group, one a cycle.
     - Goes on. A command waits with ``pending`` high until the core is out of reset. ``STATUS``
       keeps its last value until the core's next status word. A command acknowledged just before
       the reset may be done again after it, with the same outcome.
   * - ``ring_rst_n`` alone
     - Goes on with its plans and data. A command whose request drops within two cycles of its
       capture is not acted on. The status transfer resumes when the ring is back.
     - Outputs low. Staging registers keep their content. ``STATUS`` reads 0 until the next status
       word, except that bits 31:28 still read the revision and ``pending`` reads 1 until the core's
       acknowledge is seen low and two further status words have arrived.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A strobe and a command reach the core in the same cycle
     - The strobe acts with the plan armed before. The command waits until the swap ends.
   * - A command while a swap is in progress
     - It waits, with ``pending`` high, until the swap ends.
   * - A second strobe while a swap is in progress
     - Nothing changes. ``late_strobe`` is set.
   * - A commit while another plan is armed and no swap is in progress
     - A legal plan replaces the armed one. An illegal plan is refused and the armed plan stays.
   * - A ring write to addresses 1 to 4 while a command is pending
     - Refused. ``write_refused`` is set and the frame passes unchanged.
   * - A clear and a new sticky event in the same cycle
     - The event wins and its bit stays set. This holds for ``disabled_drop`` too.
   * - A strobe sample for a bin that the armed plan disables
     - The strobe acts. The sample is dropped and sets ``overflow``, and in the metal revisions
       ``disabled_drop``.
   * - A strobe sample for a bin that the armed plan enables and the old plan disables
     - The strobe acts. The sample is taken as for an enabled bin and sets neither bit.
   * - A sample written to a bin in the cycle in which its round starts, or later
     - The round does not see it. If the round found the bin empty, the sample is discarded.
   * - Several groups with pending credits
     - They take turns in round-robin order. The modulator must not depend on the order.
   * - A ring read of ``STATUS`` while a status word arrives
     - The read returns one whole word, old or new.
