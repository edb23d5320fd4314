Run 37: the scheduler case ``due_order``
=========================================

Commit 8cfa5a5 adds the scheduler case ``due_order`` (``model/gen_sched_cases.py``,
``tests/cases/sched`` and ``tests/cases/t8/sched``), runs it in ``make sched-bench`` and adds it
to the extra benches of all ten sign-off configurations. It changes no RTL and no input of a
layout stage, so no layout was built again. The case and what it holds are described in the
verification notes (Scheduler cases, Due order).

The fault
---------

The comparison that orders due nodes by lead (``first_due``, ``rtl/sfb_scheduler.sv``) holds a
due node against the due nodes below it and above it. With the test against the nodes above
inverted at line 367 (``j > i`` read as ``!(j > i)``), the node number of the pick is still right
but the pick also marks every due node below it at a higher lead. Such a slot needs two due nodes
at different leads. A probe run of the cycle estimate over every earlier case (the sixteen
scheduler cases and the cases of ``model/gen_cases.py``) found slots with two to seven due nodes,
but none in which a due node has a lower lead than a due node below it, which the fault needs. In
``due_order`` the estimate finds 13 slots in which node 1 at a lead of 1 and node 0 at a lead of 9
are due together.

Runs on the RTL
---------------

``make sched-cases`` regenerates all seventeen cases byte for byte at six and at eight taps.
``make sched-bench-due_order`` gave ``BENCH PASS`` with ``DESIGN`` set to ``sfb``, ``sfb_t8``,
``sfb_135`` and ``sfb_150``, 960 outputs checked and the credits at 32 in every group at the end.
The case also passes on the metal revisions' patched RTL (``make rtl-m1``), run in the simulator
with the bench's build options.

Runs on the faulty copy
-----------------------

A copy of ``rtl/`` in the build folder with line 367 inverted, run in the simulator with the
bench's build options:

.. list-table::
   :header-rows: 1

   * - Runs
     - Result
   * - ``due_order`` at six taps, at eight taps, and at six taps with ``SFB_BANKS_256``
     - each fails: ``cycle 5371: stimulus word 189: STATUS 030, expected 020 under mask 1ff``
   * - the twelve locked runs and ``gaps`` at six taps
     - all pass
   * - the other sixteen scheduler cases at six taps (``latency_nodes`` and ``latency_wide`` as
       latency tests)
     - all pass

With ``+max_failures=20`` the failing runs print no other failure: every output matches and
every group holds 32 credits at the end. The ``STATUS`` bit that differs is ``underflow``; by the
RTL, node 1's rounds also read its disabled bins 13 to 15, whose FIFOs are empty. A second copy, with
``~running_q`` stuck at 1 in ``booking``, passes ``due_order``.

Sign-off command
----------------

``signoff run signoff/NAME.toml --only coverage -j 4`` for each of the ten configurations, each
with its own ``--out``: every run passed, and the log of ``due_order`` in each ends in
``BENCH PASS``. The figures count every extra bench; the design's own bench alone gave the same
99.5% and 98.5% as run 36 (99.6% and 98.8% at eight taps).

.. list-table::
   :header-rows: 1

   * - Configurations
     - Lines
     - Branches
   * - ``sfb``, ``sfb_eco``, ``sfb_135``, ``sfb_135_eco``
     - 99.693% (974 of 977)
     - 98.728% (388 of 393)
   * - ``sfb_m1``, ``sfb_eco_m1``
     - 99.695% (980 of 983)
     - 98.728% (388 of 393)
   * - ``sfb_t8``, ``sfb_t8_eco``
     - 99.798% (990 of 992)
     - 99.020% (404 of 408)
   * - ``sfb_150``, ``sfb_150_eco``
     - 99.696% (983 of 986)
     - 98.734% (390 of 395)

``--only lock`` passed for all ten in the working tree.

Whole sign-off of all ten revisions
-----------------------------------

In a fresh clone of commit 8cfa5a5 with an empty build folder, ``make signoff-level DESIGN=LEVEL``
for ``sfb``, then ``sfb_150``, ``sfb_t8`` and ``sfb_135`` one after another, built every revision
from the RTL, ran the project's checks and their failing cases, the hand-off views and their
checks, and the sign-off command on each (not ``--release``): 95, 46, 42 and 45 minutes. Every
revision gave SIGNOFF PASS, every failing case was rejected as expected, and no file of the clone
changed. The final DEFs are byte for byte those of runs 35 and 36 (SHA-256 of ``sfb``
``d39c61ae81e11763...``, its GDS ``55736401217ea1c5...``, ``sfb_t8`` ``1577ccf2fb8ab44e...``,
``sfb_135`` ``a8b2ff25e374ed2c...``, ``sfb_150`` ``71025d55691b9f9e...``).

::

   SIGNOFF PASS sfb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 184 s
   SIGNOFF PASS sfb_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 187 s
   SIGNOFF PASS sfb_m1: 30 passed; not applicable: lock, rebuilt, levels, faults
   PASS  frozen       5 of 5 items passed, 153 s
   SIGNOFF PASS sfb_eco_m1: 30 passed; not applicable: lock, rebuilt, levels, faults

::

   SIGNOFF PASS sfb_150: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 215 s
   SIGNOFF PASS sfb_150_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS sfb_t8: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS sfb_t8_eco: 30 passed; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS sfb_135: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 164 s
   SIGNOFF PASS sfb_135_eco: 30 passed; not applicable: lock, rebuilt, levels, faults

The lock check had no locked limits beside the clone and was not applicable; it passed in the
working tree (above). Every figure below is run 36's. The coverage check, which counts the extra
benches, gave the figures above, and the mutants check 29 of 30 and 18 of 20 at every level with
the extra benches (26 of 30 and 16 of 20 by the twelve runs alone).

.. list-table::
   :header-rows: 1

   * - Revisions
     - Setup, hold (ns)
     - Power (mW)
     - IR drop VDD, VSS
   * - ``sfb``, ``sfb_eco``, ``sfb_m1``, ``sfb_eco_m1``
     - +1.003, +0.062 (+0.061 in the metal revisions)
     - 39.4
     - 0.064%, 0.048%
   * - ``sfb_t8``, ``sfb_t8_eco``
     - +0.724, +0.084
     - 45.1
     - 0.093%, 0.106%
   * - ``sfb_135``, ``sfb_135_eco``
     - +0.153, +0.068
     - 43.6
     - 0.100%, 0.077%
   * - ``sfb_150``, ``sfb_150_eco``
     - +0.528, +0.064 (``sfb_150_eco`` setup +0.477)
     - 48.9
     - 0.083%, 0.057%

CI
--

``bash .ci/run`` on a fresh clone of commit 8cfa5a5 with an empty ``HOME``: 47 steps passed and
none failed, in 13 minutes. Its scheduler steps regenerate the seventeen cases byte for byte and
run them at six and at eight taps::

   due_order                 191      960    5125  estimate: strobe word 186 leaves 17 old rounds
   the 17 scheduler cases in tests/cases/sched regenerate byte for byte
   due_order              0.39s  BENCH PASS

Its mutant checks of ``sfb``, ``sfb_t8`` and ``sfb_150``, which count the extra benches, passed
with the release counts of run 36 (86.7% and 80.0% by the design's own bench alone). No mutant
of the command's draw for ``sfb`` lies in the due comparison (lines 361 to 372 of
``rtl/sfb_scheduler.sv``), so that check neither gains nor loses by the case.
