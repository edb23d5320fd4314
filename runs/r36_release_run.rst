Run 36: release run of this tree, and the kit's extra DRC rules on every revision
==================================================================================

We cloned commit 7a3e87c into a fresh folder with an empty build folder and built the four levels
there side by side (``make DESIGN=LEVEL gds``), then the ECO revisions and the metal revisions on
them (``make DESIGN=sfb eco m1 eco-m1``, ``make DESIGN=sfb_t8 eco``, ``make DESIGN=sfb_135 eco``).
Every final DEF is byte for byte that of run 35 where run 35 kept its hash (SHA-256 of ``sfb``
``d39c61ae81e11763...``, GDS ``55736401217ea1c5...``, ``sfb_t8`` ``1577ccf2fb8ab44e...``,
``sfb_135`` ``a8b2ff25e374ed2c...``), and ``sfb_150`` (``71025d55691b9f9e...``) gave run 35's
clock check figures and every figure of its record in ``runs/signoff.csv``. We then ran::

   make signoff SIGNOFF_FLAGS=--release LEVELS="sfb_150 sfb sfb_t8 sfb_135"

The order of the levels puts ``sfb_150`` first, the one level whose revisions run 35 had not
judged. ``sfb_135`` still follows ``sfb``, whose views its abstract check reads.

First run
---------

``sfb_150`` passed (SIGNOFF PASS, 29 passed). Its ECO revision then stopped in the project's
checks, before its sign-off:

::

   ECO changes: added 0, removed 0, resized 0, moved 33, reconnected 0, 33 cells in all
   ECO sequential changes: 0
   break_eco: u_coarse.coarse_data[0]$_DFF_P_ not found
   make[1]: *** [Makefile:553: test-check-eco-changes] Error 1

The failing case of the ECO change check writes a copy of the ECO layout with a flop resized from
``sg13g2_sdfrbpq_1`` to ``sg13g2_sdfrbpq_2``. In this ``sfb_150`` layout the flow's repair had
sized that flop to ``sg13g2_sdfrbpq_2``, so the case found nothing to resize. The script
now reads the flop's size and writes the other one (commit bb9bde3). On the four ECO layouts the
check then rejected each broken copy for all five expected reasons. The change touches no input
of a layout stage, so no stage was built again. We stopped the run, took the commit into the
clone and started the same command again.

Release run
-----------

The second run took 12,410 s (207 minutes), named no failed level at its end, and left no changed
file in the clone. Every revision gave SIGNOFF PASS, and every project check that ``make signoff`` runs beside
the command passed, with each failing case rejected as expected.

.. list-table::
   :header-rows: 1

   * - Revision
     - Verdict
     - Setup, hold (ns)
     - Power (mW)
     - IR drop VDD, VSS
   * - ``sfb``
     - SIGNOFF PASS, 29 passed
     - +1.003, +0.062
     - 39.4
     - 0.064%, 0.048%
   * - ``sfb_eco``
     - SIGNOFF PASS, 30 passed (frozen 7 of 7)
     - +1.003, +0.062
     - 39.4
     - 0.064%, 0.048%
   * - ``sfb_m1``
     - SIGNOFF PASS, 30 passed (frozen 5 of 5)
     - +1.003, +0.062
     - 39.4
     - 0.064%, 0.048%
   * - ``sfb_eco_m1``
     - SIGNOFF PASS, 30 passed (frozen 5 of 5)
     - +1.003, +0.062
     - 39.4
     - 0.064%, 0.048%
   * - ``sfb_t8``
     - SIGNOFF PASS, 29 passed
     - +0.724, +0.084
     - 45.1
     - 0.093%, 0.106%
   * - ``sfb_t8_eco``
     - SIGNOFF PASS, 30 passed (frozen 7 of 7)
     - +0.724, +0.084
     - 45.1
     - 0.093%, 0.106%
   * - ``sfb_135``
     - SIGNOFF PASS, 29 passed
     - +0.153, +0.068
     - 43.6
     - 0.100%, 0.077%
   * - ``sfb_135_eco``
     - SIGNOFF PASS, 30 passed (frozen 7 of 7)
     - +0.153, +0.068
     - 43.6
     - 0.100%, 0.077%
   * - ``sfb_150``
     - SIGNOFF PASS, 29 passed
     - +0.528, +0.064
     - 48.9
     - 0.083%, 0.057%
   * - ``sfb_150_eco``
     - SIGNOFF PASS, 30 passed (frozen 7 of 7)
     - +0.477, +0.064
     - 48.9
     - 0.083%, 0.057%

Each figure equals that of run 35's record run of the same revision in ``runs/signoff.csv``, which
the command's record check compared (20 of 20 in each run).

The clone's folder had no locked limits beside it, so the command's lock check had nothing to
compare in these runs (N/A). ``signoff run signoff/NAME.toml --only lock`` in the working tree,
whose ``signoff/`` files are those of the clone, passed for all ten revisions.

An excerpt of the run of ``sfb``::

   signoff run signoff/sfb.toml --out build/signoff-sfb --release
   PASS  bench        16 of 16 items passed, 26 s
   PASS  slack        36 of 36 items passed, 103 s
   PASS  equiv        6 of 6 items passed, 115 s
   PASS  mutants      2 of 2 items passed, 224 s
   PASS  ir           2 of 2 items passed, 583 s
   PASS  lvs          11 of 11 items passed, 756 s
   PASS  drc          3 of 3 items passed, 761 s
   SIGNOFF PASS sfb: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Extra DRC rules
---------------

Release runs leave out the kit's extra DRC rules at this size. We ran DRC alone with them on every
revision's GDS in the clone, each with its own output folder, beside the release run
(``signoff run signoff/NAME.toml --only drc --out build/signoff-NAME-drc``):

.. list-table::
   :header-rows: 1

   * - Revision
     - Rules
     - Violations
     - Time (s)
   * - ``sfb``
     - 862
     - 0
     - 2,932
   * - ``sfb_eco``
     - 862
     - 0
     - 2,506
   * - ``sfb_m1``
     - 862
     - 0
     - 2,321
   * - ``sfb_eco_m1``
     - 862
     - 0
     - 2,361
   * - ``sfb_t8``
     - 862
     - 0
     - 2,875
   * - ``sfb_t8_eco``
     - 862
     - 0
     - 2,435
   * - ``sfb_135``
     - 862
     - 0
     - 2,914
   * - ``sfb_135_eco``
     - 862
     - 0
     - 2,221
   * - ``sfb_150``
     - 862
     - 0
     - 2,791
   * - ``sfb_150_eco``
     - 862
     - 0
     - 2,109

Each run matched the GDS to the database (no shape missing, no cell different). These runs went
two to four at a time beside the release run.

Not checked
-----------

- The density rules were not run, and the SRAMs are black boxes in DRC and LVS (the command's own
  notes).
- The release run started from layouts built in the same clone before it, by the same make rules,
  not from an empty build folder.
- The release run's lock check was not applicable in the clone (see above).
