Run 8: release 1.0
==================

Release 1.0 is commit dfb2346 (tag ``v1.0``), whose tree is 6fd947f. We cloned that tree into
a fresh folder, gave it an empty build folder, and ran::

   make signoff SIGNOFF_FLAGS=--release

This rebuilt the base revision from the RTL to its GDS, ran the project's checks on it, wrote
its hand-off views and checked them, and judged it with ``signoff run signoff/sfb.toml
--release``. It then built the ECO revision on that routed base, ran the ECO's checks, wrote and
checked its views, and judged it with ``signoff run signoff/sfb_eco.toml --release``. A release
run is every check, with the figures compared to ``runs/signoff.csv`` and nothing allowed to
stand open. The whole run took 2,796 s (47 minutes), and the clone had no changed file at its
end (the generated frozen list came out as committed).

Verdicts
--------

::

   signoff run signoff/sfb.toml --out build/signoff-full --release
   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        36 of 36 items passed, 161 s
   PASS  ir           2 of 2 items passed, 918 s
   PASS  drc          3 of 3 items passed, 1171 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  lvs          11 of 11 items passed, 1198 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/sfb_eco.toml --out build/signoff-eco --release
   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  frozen       7 of 7 items passed, 347 s
   PASS  drc          3 of 3 items passed, 1129 s
   PASS  lvs          11 of 11 items passed, 1147 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb_eco: 31 passed; not applicable: rebuilt, levels, faults

Every other check of both runs passed as well. In a release run the command leaves out the
kit's extra DRC rules on a block of over 10,000 cells (its own note above). Those rules did run
in the whole runs 6 and 7, which were clean.

Figures against the README
--------------------------

The rebuilt base DEF and netlist are byte for byte those of run 6, and the ECO's DEF that of
run 7, so every figure of the README's table stands. The sign-off figures of the two runs:

.. list-table::
   :header-rows: 1

   * - Figure
     - README (runs 6 and 7)
     - Base, run 8
     - ECO, run 8
   * - Setup, slow, ``func`` (ns)
     - +0.919
     - +0.91918
     - +0.91918
   * - Hold, fast (ns)
     - +0.063
     - +0.062625
     - +0.062625
   * - Power, typical, workload (mW)
     - 64.1
     - 64.14
     - 64.146
   * - Standard-cell area (um2)
     - 606,396
     - 6.064e+05
     - 6.064e+05
   * - Wire length (um)
     - 2.110e+06 and 2.113e+06
     - 2.1102e+06
     - 2.1125e+06
   * - Die (um2)
     - 3,786,312
     - 3.7863e+06
     - 3.7863e+06
   * - Latency (cycles) and cycles per sample
     - 46 and 2.0
     - 46 and 2
     - 46 and 2

Project checks
--------------

Before each sign-off, ``make signoff`` ran the project's checks, all of which passed:

- base: floorplan and scan targets on the placed and the routed layout (179 items each), the
  clock check (12 items), the failing cases of both checks, the scan shift through all eight
  chains and its failing case, the four-state checks of the RTL and the netlist and their
  failing case, the hand-off views loaded at a one-instance top (``HANDOFF PASS: 0 faults``),
  the timing models against the block (``TIMING MODEL PASS: 360 figures compared, 0 faults``)
  and the failing cases of both;
- ECO: the ECO plan (``33 pins on Metal3 from y = 82.74 to 389.76 um``), the floorplan and scan
  targets with the ECO pin order (179 items), the base layout refused by that pin order, the
  clock check (12 items), the change check (``added 0, removed 0, resized 0, moved 33,
  reconnected 0``, no sequential change) and its failing case, the plan's failing cases, the
  scan shift, the four-state check of the netlist, and the hand-off and timing-model checks of
  the ECO's views.

Hand-off views
--------------

SHA-256 and size of every view that the run wrote, in ``build/sfb/handoff`` and
``build/sfb_eco/handoff``. The logs of the view sessions and the copy of the constraints that the
models were written from are left out.

.. list-table::
   :header-rows: 1

   * - Revision
     - File
     - Bytes
     - SHA-256
   * - base
     - ``woad_sfb.fast.spef``
     - 57,186,132
     - ``526c85162d7fc6c4f48ff967a3129b86d0f7d51de3e8ee4e1e7008ecb698f625``
   * - base
     - ``woad_sfb.gds``
     - 51,929,550
     - ``12477ab7e0a614ca198218460465a5f952f75efe92e1da736ad2a3aa186fb4f8``
   * - base
     - ``woad_sfb.lef``
     - 41,509
     - ``ab8d9427c9826b099262b65962cc64528ad384255ab074b3245048c1032d205f``
   * - base
     - ``woad_sfb.slow.spef``
     - 57,186,132
     - ``9c77dfee6ed8ea6cea62ef7189b55ed4fe7e0bbb85d6e26fc5b2b7d5e218c08a``
   * - base
     - ``woad_sfb.typ.spef``
     - 57,186,131
     - ``1357af64b967bd40d0bb7012cb89972372c22b99e77c12ee6a2749eae76daf76``
   * - base
     - ``woad_sfb.v``
     - 5,926,853
     - ``a0d026784ae62bc70110e09d0c6b0de2986d95fda947c5d066d99b1d3fd8839a``
   * - base
     - ``woad_sfb_fast.lib``
     - 282,275
     - ``7ad79ecf5cf67713e10fcf47e3c050c60975ce1286c0f61631e9aac9c5c26720``
   * - base
     - ``woad_sfb_fast_arrivals.txt``
     - 49
     - ``2762435ac8df15a92387e38e79b4f06b263dcc84b7a9ae0ce0296f0b3d036bae``
   * - base
     - ``woad_sfb_func.sdc``
     - 41,462
     - ``f408b5e279b7ab5fe6041c0a556b8d7605ab878a63c3694d808c8be57a6d512d``
   * - base
     - ``woad_sfb_shift.sdc``
     - 41,637
     - ``de09fe805f8b18cc6d63bac42656aa63926270140e7b4c4dc697df3ae69c3dbc``
   * - base
     - ``woad_sfb_slow.lib``
     - 280,777
     - ``ee2e127e9f537fcfbc1192f0e98f8c1756257e3deae6db5791d9594fac18d9d6``
   * - base
     - ``woad_sfb_slow_arrivals.txt``
     - 49
     - ``3153611057aaecd4aef94fbad64d3d69cca26ea98f5f9f0f46f2a887746a1536``
   * - base
     - ``woad_sfb_typ.lib``
     - 280,777
     - ``ee8d3c7be5f53e95cf2d177c8b2d797d05ceada0d4d9320cd765e485c4f97659``
   * - base
     - ``woad_sfb_typ_arrivals.txt``
     - 49
     - ``302ca100feedd072e9f0520cd244278ef9df18654d7f0ba2a6de93400d1eb631``
   * - ECO
     - ``woad_sfb.fast.spef``
     - 57,189,618
     - ``8ebc1b7a1f1968f7b9df1970aad2a7fe534ad60614d8ee9468dc4ecf8c6ded95``
   * - ECO
     - ``woad_sfb.gds``
     - 51,926,648
     - ``0acb92a05dde4eb909b0022174ec27fc01d933cb8b53d0cad2ca589f53ec98f8``
   * - ECO
     - ``woad_sfb.lef``
     - 41,755
     - ``88cf3df58d32de4152bb11e2d0778b84a9e1416e29104460e4879eadc485567a``
   * - ECO
     - ``woad_sfb.slow.spef``
     - 57,189,618
     - ``9d0e64f5844a9c0278e858a19f5ac90a1f576bc05f6efa3309cfe0b0db250c90``
   * - ECO
     - ``woad_sfb.typ.spef``
     - 57,189,617
     - ``b692500525ab1d0abdcb869e484a227a745d062e46ffb2c1778b129aa72d08b7``
   * - ECO
     - ``woad_sfb.v``
     - 5,926,853
     - ``a0d026784ae62bc70110e09d0c6b0de2986d95fda947c5d066d99b1d3fd8839a``
   * - ECO
     - ``woad_sfb_fast.lib``
     - 293,058
     - ``75ad1b418b6d50d85ec207a227173f4e81ac5b030cc02784f2e588092876ab4c``
   * - ECO
     - ``woad_sfb_fast_arrivals.txt``
     - 49
     - ``2762435ac8df15a92387e38e79b4f06b263dcc84b7a9ae0ce0296f0b3d036bae``
   * - ECO
     - ``woad_sfb_func.sdc``
     - 41,462
     - ``8444ffd7f0375dccbc6d2a4dcccd2893fd3e4e215cd49e0af0040f7337e167f2``
   * - ECO
     - ``woad_sfb_shift.sdc``
     - 41,637
     - ``de09fe805f8b18cc6d63bac42656aa63926270140e7b4c4dc697df3ae69c3dbc``
   * - ECO
     - ``woad_sfb_slow.lib``
     - 288,308
     - ``297309eec3361bf7a0daaccb223e5088f41930b83df8b85f06db5869f75bbfb6``
   * - ECO
     - ``woad_sfb_slow_arrivals.txt``
     - 49
     - ``3153611057aaecd4aef94fbad64d3d69cca26ea98f5f9f0f46f2a887746a1536``
   * - ECO
     - ``woad_sfb_typ.lib``
     - 289,536
     - ``66de5f612388ecb97211c9c0971b2d29ba4403aaa0c073e5bfdc39a1b244aded``
   * - ECO
     - ``woad_sfb_typ_arrivals.txt``
     - 49
     - ``4197bb08180ebc7b514dd45ef36ba18cad362cd3aaaa9d7c9c06e2fa27093862``

The two revisions' netlists are the same file, since the ECO moves cells and changes no
connection.
