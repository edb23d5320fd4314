Run 11: release 1.1
===================

Release 1.1 is commit 9712a54 (tag ``v1.1``), whose tree is 0b973b7. We cloned that commit into
a fresh folder, gave it an empty build folder, and ran::

   make signoff SIGNOFF_FLAGS=--release

This rebuilt the base revision from the RTL to its GDS, ran the project's checks on it, wrote and
checked its hand-off views, and judged it with ``signoff run signoff/sfb.toml --release``. It then
built the ECO revision on that routed base, ran the ECO's checks, wrote and checked its views,
and judged it with ``signoff run signoff/sfb_eco.toml --release``. The whole run took 2,881 s
(48 minutes), and the clone had no changed file at its end.

Verdicts
--------

::

   signoff run signoff/sfb.toml --out build/signoff-full --release
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 158 s
   PASS  mutants      2 of 2 items passed, 246 s
   PASS  power        4 of 4 items passed, 345 s
   PASS  ir           2 of 2 items passed, 839 s
   PASS  lvs          11 of 11 items passed, 1116 s
   PASS  drc          3 of 3 items passed, 1174 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/sfb_eco.toml --out build/signoff-eco --release
   PASS  lock         2 of 2 items passed, 1 s
   PASS  equiv        6 of 6 items passed, 214 s
   PASS  mutants      2 of 2 items passed, 271 s
   PASS  frozen       7 of 7 items passed, 414 s
   PASS  power        4 of 4 items passed, 415 s
   PASS  ir           2 of 2 items passed, 915 s
   PASS  lvs          11 of 11 items passed, 1249 s
   PASS  drc          3 of 3 items passed, 1307 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb_eco: 31 passed; not applicable: rebuilt, levels, faults

Every other check of both runs passed as well. The goals include ``power_mw`` at most 50. In a
release run the command counts the mutants of the twelve runs alone, not the extra bench, and
both runs name the same three survivors: the pointer gates of bins 15 and 33, which the ``gaps``
run catches (run 10), and ``u_ring.core_command_acknowledge_q`` without its reset. It also leaves
out the kit's extra DRC rules on a block of over 10,000 cells (its note above). Those rules ran in
the separate ``drc`` runs of both revisions of this release (runs 9 and 10), which were clean.

Figures against the README
--------------------------

The rebuilt base DEF and GDS are byte for byte those of runs 9 and 10, and the ECO's DEF that of
run 10, so every figure of the README's table stands. The record check found each main figure
within 2% of ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - README
     - Base, run 11
     - ECO, run 11
   * - Power, typical, workload (mW)
     - 38.8
     - 38.834
     - 38.837
   * - Setup, slow, ``func`` (ns)
     - +1.076
     - +1.0758
     - +1.0758
   * - Hold, fast (ns)
     - +0.062
     - +0.061943
     - +0.061728
   * - Hold, slow (ns)
     - +0.194
     - +0.19447
     - +0.19447
   * - Placed cells
     - 34,417
     - 34,417
     - 34,417
   * - Standard-cell area (um2)
     - 567,748
     - 567,748
     - 567,748
   * - Wire length (um)
     - 2,071,969 and 2,073,679
     - 2,071,969
     - 2,073,679
   * - Static drop, worst rail
     - 0.07%
     - 0.071%
     - 0.071%
   * - Latency (cycles) and cycles per sample
     - 46 and 2.0
     - 46 and 2
     - 46 and 2

Project checks
--------------

Before each sign-off, ``make signoff`` ran the project's checks, all of which passed:

- base: floorplan and scan targets on the placed and the routed layout (179 items each), the
  clock check (46 items, ``840 in all``), the failing cases of both checks, the scan shift through
  all eight chains and its failing case, the four-state checks of the RTL and the netlist and
  their failing case, the hand-off views loaded at a one-instance top (``HANDOFF PASS: 0
  faults``), the timing models against the block (``TIMING MODEL PASS: 540 figures compared, 0
  faults``) and the failing cases of both;
- ECO: the floorplan and scan targets with the ECO pin order (179 items), the base layout refused
  by that pin order, the clock check (46 items), the change check (``added 0, removed 0, resized
  0, moved 33, reconnected 0``) and its failing case, the plan's failing cases, the scan shift,
  the four-state check of the netlist, and the hand-off and timing-model checks of the ECO's views.

The clock gate check (``make gate-check``) is not part of ``make signoff``. It runs in CI, which
passed 18 of 18 steps on commit d46799a, whose RTL and bench are those of the release.

Release 1.0
-----------

Release 1.0 still builds from its tag. A clone at ``v1.0`` on this machine ran ``make gds`` in
163 s, and its final netlist is byte for byte that of its release run (run 8).

Hand-off views
--------------

SHA-256 and size of every view that the run wrote, in ``build/sfb/handoff`` and
``build/sfb_eco/handoff``. The logs of the view sessions and the copy of the constraints that the
models were written from are left out. The GDS carries no write time, so a rebuild gives the same
file.

.. list-table::
   :header-rows: 1

   * - Revision
     - File
     - Bytes
     - SHA-256
   * - base
     - ``woad_sfb.fast.spef``
     - 54,814,980
     - ``044d09a333fc248e1615f60b7cd48d2bb0f3671c04b1b245c031effd18920675``
   * - base
     - ``woad_sfb.gds``
     - 50,592,878
     - ``79b0eabd92c2b70b37efc942d62219633749d678d333eeffb9f48e53c7c68f92``
   * - base
     - ``woad_sfb.lef``
     - 41,470
     - ``2232727f8bc5543991c52259394de8cc477b043976525f4345272fef63f79e5f``
   * - base
     - ``woad_sfb.slow.spef``
     - 54,814,980
     - ``21d79ddbc74d04862f7fd3ca497d71bed5e859ed2981f843f676666a062e5ee0``
   * - base
     - ``woad_sfb.typ.spef``
     - 54,814,979
     - ``af57486dd905193c47d91f7b21411daf9a23413c604341dd5238d14deb4b2669``
   * - base
     - ``woad_sfb.v``
     - 5,748,509
     - ``593d576af573708533cb2a7ba46369c633018303475ff930712f41d407cc5210``
   * - base
     - ``woad_sfb_fast.lib``
     - 276,656
     - ``f11a3a59dfd1ce3e99dcec2cd60e5ee66ca116d908c38698b733867dba82d32e``
   * - base
     - ``woad_sfb_fast_arrivals.txt``
     - 49
     - ``93a482034e63b50d8b3bd1e25101467e04071b691f85be0d7b8a3bfb553d54c6``
   * - base
     - ``woad_sfb_func.sdc``
     - 42,666
     - ``8be6cd30d5db72382d9291a9c4c27a4443479c1ccad59194aa595594ae52b5c0``
   * - base
     - ``woad_sfb_shift.sdc``
     - 42,841
     - ``b3b3dcd3cd98bcf86469d2283d22da0644b8a0a331c66953c747b52f520e00f2``
   * - base
     - ``woad_sfb_slow.lib``
     - 275,502
     - ``ed56fbb2ded2b227c49878a6694c63299ceb6c21629eb49f26fc86e25a448784``
   * - base
     - ``woad_sfb_slow_arrivals.txt``
     - 49
     - ``a91edd20972ebafb2adfbfac2d36eede38228e5b74a93d657f2cdff847a545af``
   * - base
     - ``woad_sfb_typ.lib``
     - 275,846
     - ``b61dd196febb60c310dd310bd45b8c1bb09acfe59451cfaf1dea24b489ad2ab4``
   * - base
     - ``woad_sfb_typ_arrivals.txt``
     - 49
     - ``fa83a2bed6820f48bdabeeee5f4a2303ac4aa258e3b61a366d9f25177967cedb``
   * - ECO
     - ``woad_sfb.fast.spef``
     - 54,816,261
     - ``75becc57eb0530a6b0403e354d33d39f690b6266814f3f54ed995509e351dfb2``
   * - ECO
     - ``woad_sfb.gds``
     - 50,595,332
     - ``ab88829c16cde6ed0bf97d5808d64514e97022548c733e3d71a5ec3b387bbdff``
   * - ECO
     - ``woad_sfb.lef``
     - 41,716
     - ``19a18b5186d867ae8f104831d02b9d4dc294656fbc6108116138dbf3ee580347``
   * - ECO
     - ``woad_sfb.slow.spef``
     - 54,816,261
     - ``b03989183e8016acb6c40babd4beeac1f8a4d92077aa099efd9c82cd8258cdaa``
   * - ECO
     - ``woad_sfb.typ.spef``
     - 54,816,260
     - ``a8e30c50152cb7792c8abac9f36e284ec5b807189301f616d49631861cb77703``
   * - ECO
     - ``woad_sfb.v``
     - 5,748,509
     - ``593d576af573708533cb2a7ba46369c633018303475ff930712f41d407cc5210``
   * - ECO
     - ``woad_sfb_fast.lib``
     - 289,392
     - ``9895017b9e8cf5949a2d8e2d791285d24ae6dbcf0e2702acff43f52c277d24a7``
   * - ECO
     - ``woad_sfb_fast_arrivals.txt``
     - 49
     - ``e4b26cb8549bb79816ab7d4f2c0efb8419b341e1374408c9139246902e3f3963``
   * - ECO
     - ``woad_sfb_func.sdc``
     - 41,118
     - ``3d92ce46e78a98439e2bdf1f85c9231220ed05e7a8389bf3134f2fe34826de57``
   * - ECO
     - ``woad_sfb_shift.sdc``
     - 41,293
     - ``08b06f6d46d8ff47c4ad4a86e192ef4e3b5addbf73d184484907edbbd1fd205e``
   * - ECO
     - ``woad_sfb_slow.lib``
     - 286,687
     - ``09ef3743b72f7704d696c4ed0ab682bd56b1cc3a377e4f8257f56640b0697ced``
   * - ECO
     - ``woad_sfb_slow_arrivals.txt``
     - 49
     - ``879a4aeb292d08b40327beedeb29fc38a174300cdddfdb6ecbc13d76819836ea``
   * - ECO
     - ``woad_sfb_typ.lib``
     - 288,087
     - ``0b0b52c0f1f964e96c8bde63168b69390d5476cfaac325722ee0a9e48b21fcf0``
   * - ECO
     - ``woad_sfb_typ_arrivals.txt``
     - 49
     - ``005bf50ce1503c840daef0ca2407de748c7606174ddd7d3fa80ea293f52f00ad``


Not checked
-----------

- The kit's extra DRC rules and the density rules were not run in the release run (the command's
  notes). The extra rules ran clean in the separate runs on the same layouts.
- The SRAMs are black boxes in DRC and LVS.
- The tree-cell target of 750 is missed (840), and stands in ``signoff/pending``.
