Run 15: release 1.2
===================

Release 1.2 is commit 8078a09. We cloned that commit into a fresh folder, gave it an empty build
folder, and ran::

   make signoff SIGNOFF_FLAGS=--release

This built both levels, ``sfb`` and then ``sfb_t8``, each from the RTL to its GDS, ran the
project's checks on each, wrote and checked its hand-off views and judged it with ``signoff run
--release``, then built its ECO revision on that routed base, ran the ECO's checks, wrote and
checked its views and judged it the same way. The whole run took 6,086 s (101 minutes), and the
clone had no changed file at its end.

Verdicts
--------

::

   signoff run signoff/sfb.toml --out build/signoff-sfb --release
   PASS  lock         3 of 3 items passed, 1 s
   PASS  slack        36 of 36 items passed, 154 s
   PASS  mutants      2 of 2 items passed, 248 s
   PASS  power        4 of 4 items passed, 368 s
   PASS  lvs          11 of 11 items passed, 1047 s
   PASS  drc          3 of 3 items passed, 1091 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/sfb_eco.toml --out build/signoff-sfb_eco --release
   PASS  frozen       7 of 7 items passed, 368 s
   PASS  drc          3 of 3 items passed, 1316 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb_eco: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/sfb_t8.toml --out build/signoff-sfb_t8 --release
   PASS  lock         3 of 3 items passed, 1 s
   PASS  bench        16 of 16 items passed, 30 s
   PASS  slack        36 of 36 items passed, 158 s
   PASS  coverage     6 of 6 items passed, 203 s
   PASS  mutants      2 of 2 items passed, 236 s
   PASS  power        4 of 4 items passed, 588 s
   PASS  ir           2 of 2 items passed, 964 s
   PASS  lvs          11 of 11 items passed, 1258 s
   PASS  drc          3 of 3 items passed, 1294 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb_t8: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/sfb_t8_eco.toml --out build/signoff-sfb_t8_eco --release
   PASS  frozen       7 of 7 items passed, 364 s
   PASS  power        4 of 4 items passed, 429 s
   PASS  drc          3 of 3 items passed, 1355 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb_t8_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check compared each revision's main figures with ``runs/signoff.csv``, which runs 9,
10, 13 and 14 wrote, and all 20 of each were within their bounds. A release counts the twelve
runs of the bench alone, without the ``gaps`` run, and the mutants passed at both levels with 29
of 30 and 18 of 20. The survivors are the same three at both levels: ``store`` stuck at 1 in the
pointer gates' enables of bins 15 and 33, and ``u_ring.core_command_acknowledge_q`` without its
reset.

Project checks
--------------

Before each sign-off, ``make signoff`` ran the project's checks, and all passed:

- each base revision: the floorplan and scan targets on the placed and the routed layout (186
  items at six taps, 191 at eight, with the macro columns held to the level's tap count), the
  clock check (46 and 52 items), the failing cases of both checks, the scan shift through all
  eight chains and its failing case, the four-state checks of the RTL and the netlist and their
  failing case, the clock gate check at the level's tap count, the level check's failing case on
  a six-tap build of ``sfb_t8``, the hand-off views at a one-instance top (``HANDOFF PASS: 0
  faults``), the timing models against the block (``TIMING MODEL PASS: 540 figures compared, 0
  faults``) and the failing cases of both;
- each ECO revision: the floorplan and scan targets with the ECO pin order, the base layout refused
  by that pin order, the clock check, the change check (``added 0, removed 0, resized 0, moved 33,
  reconnected 0`` at both levels) and its failing case, the plan's failing cases, the scan shift,
  the four-state check of the netlist, and the hand-off and timing-model checks of the ECO's views.

The released levels
-------------------

The final DEF and GDS of ``sfb`` and ``sfb_eco`` are byte for byte those of run 11, and so is every
hand-off view of both that run 11's record lists (28 of 28). The derivative's final DEF and GDS are
those of the layout whose DRC passed with the kit's extra rules in run 13's record.

Hand-off views
--------------

SHA-256 and size of every view that the run wrote, in ``build/LEVEL/handoff``. The logs of the
view sessions and the copy of the constraints that the models were written from are left out. The
GDS carries no write time, so a rebuild gives the same file.

.. list-table::
   :header-rows: 1

   * - Revision
     - File
     - Bytes
     - SHA-256
   * - ``sfb``
     - ``woad_sfb.fast.spef``
     - 54,814,980
     - ``044d09a333fc248e1615f60b7cd48d2bb0f3671c04b1b245c031effd18920675``
   * - ``sfb``
     - ``woad_sfb.gds``
     - 50,592,878
     - ``79b0eabd92c2b70b37efc942d62219633749d678d333eeffb9f48e53c7c68f92``
   * - ``sfb``
     - ``woad_sfb.lef``
     - 41,470
     - ``2232727f8bc5543991c52259394de8cc477b043976525f4345272fef63f79e5f``
   * - ``sfb``
     - ``woad_sfb.slow.spef``
     - 54,814,980
     - ``21d79ddbc74d04862f7fd3ca497d71bed5e859ed2981f843f676666a062e5ee0``
   * - ``sfb``
     - ``woad_sfb.typ.spef``
     - 54,814,979
     - ``af57486dd905193c47d91f7b21411daf9a23413c604341dd5238d14deb4b2669``
   * - ``sfb``
     - ``woad_sfb.v``
     - 5,748,509
     - ``593d576af573708533cb2a7ba46369c633018303475ff930712f41d407cc5210``
   * - ``sfb``
     - ``woad_sfb_fast.lib``
     - 276,656
     - ``f11a3a59dfd1ce3e99dcec2cd60e5ee66ca116d908c38698b733867dba82d32e``
   * - ``sfb``
     - ``woad_sfb_fast_arrivals.txt``
     - 49
     - ``93a482034e63b50d8b3bd1e25101467e04071b691f85be0d7b8a3bfb553d54c6``
   * - ``sfb``
     - ``woad_sfb_func.sdc``
     - 42,666
     - ``8be6cd30d5db72382d9291a9c4c27a4443479c1ccad59194aa595594ae52b5c0``
   * - ``sfb``
     - ``woad_sfb_shift.sdc``
     - 42,841
     - ``b3b3dcd3cd98bcf86469d2283d22da0644b8a0a331c66953c747b52f520e00f2``
   * - ``sfb``
     - ``woad_sfb_slow.lib``
     - 275,502
     - ``ed56fbb2ded2b227c49878a6694c63299ceb6c21629eb49f26fc86e25a448784``
   * - ``sfb``
     - ``woad_sfb_slow_arrivals.txt``
     - 49
     - ``a91edd20972ebafb2adfbfac2d36eede38228e5b74a93d657f2cdff847a545af``
   * - ``sfb``
     - ``woad_sfb_typ.lib``
     - 275,846
     - ``b61dd196febb60c310dd310bd45b8c1bb09acfe59451cfaf1dea24b489ad2ab4``
   * - ``sfb``
     - ``woad_sfb_typ_arrivals.txt``
     - 49
     - ``fa83a2bed6820f48bdabeeee5f4a2303ac4aa258e3b61a366d9f25177967cedb``
   * - ``sfb_eco``
     - ``woad_sfb.fast.spef``
     - 54,816,261
     - ``75becc57eb0530a6b0403e354d33d39f690b6266814f3f54ed995509e351dfb2``
   * - ``sfb_eco``
     - ``woad_sfb.gds``
     - 50,595,332
     - ``ab88829c16cde6ed0bf97d5808d64514e97022548c733e3d71a5ec3b387bbdff``
   * - ``sfb_eco``
     - ``woad_sfb.lef``
     - 41,716
     - ``19a18b5186d867ae8f104831d02b9d4dc294656fbc6108116138dbf3ee580347``
   * - ``sfb_eco``
     - ``woad_sfb.slow.spef``
     - 54,816,261
     - ``b03989183e8016acb6c40babd4beeac1f8a4d92077aa099efd9c82cd8258cdaa``
   * - ``sfb_eco``
     - ``woad_sfb.typ.spef``
     - 54,816,260
     - ``a8e30c50152cb7792c8abac9f36e284ec5b807189301f616d49631861cb77703``
   * - ``sfb_eco``
     - ``woad_sfb.v``
     - 5,748,509
     - ``593d576af573708533cb2a7ba46369c633018303475ff930712f41d407cc5210``
   * - ``sfb_eco``
     - ``woad_sfb_fast.lib``
     - 289,392
     - ``9895017b9e8cf5949a2d8e2d791285d24ae6dbcf0e2702acff43f52c277d24a7``
   * - ``sfb_eco``
     - ``woad_sfb_fast_arrivals.txt``
     - 49
     - ``e4b26cb8549bb79816ab7d4f2c0efb8419b341e1374408c9139246902e3f3963``
   * - ``sfb_eco``
     - ``woad_sfb_func.sdc``
     - 41,118
     - ``3d92ce46e78a98439e2bdf1f85c9231220ed05e7a8389bf3134f2fe34826de57``
   * - ``sfb_eco``
     - ``woad_sfb_shift.sdc``
     - 41,293
     - ``08b06f6d46d8ff47c4ad4a86e192ef4e3b5addbf73d184484907edbbd1fd205e``
   * - ``sfb_eco``
     - ``woad_sfb_slow.lib``
     - 286,687
     - ``09ef3743b72f7704d696c4ed0ab682bd56b1cc3a377e4f8257f56640b0697ced``
   * - ``sfb_eco``
     - ``woad_sfb_slow_arrivals.txt``
     - 49
     - ``879a4aeb292d08b40327beedeb29fc38a174300cdddfdb6ecbc13d76819836ea``
   * - ``sfb_eco``
     - ``woad_sfb_typ.lib``
     - 288,087
     - ``0b0b52c0f1f964e96c8bde63168b69390d5476cfaac325722ee0a9e48b21fcf0``
   * - ``sfb_eco``
     - ``woad_sfb_typ_arrivals.txt``
     - 49
     - ``005bf50ce1503c840daef0ca2407de748c7606174ddd7d3fa80ea293f52f00ad``
   * - ``sfb_t8``
     - ``woad_sfb.fast.spef``
     - 61,504,805
     - ``d261dab8c27768d5a893286b0962418e92601d243587913916c9eba8580718b8``
   * - ``sfb_t8``
     - ``woad_sfb.gds``
     - 56,417,068
     - ``72f9603da84e3c9232483327c33639af05f96041df4133a4b3428cb012ff1c4d``
   * - ``sfb_t8``
     - ``woad_sfb.lef``
     - 41,842
     - ``b7f58a3c7679814382837dd7ef9f2fa4411f7c4d31bf3357c8dbac636bdc6fdc``
   * - ``sfb_t8``
     - ``woad_sfb.slow.spef``
     - 61,504,805
     - ``a3624682a200c679f5ae9fee5f0409c634bf76d0156908f370c9d7ddb9b621db``
   * - ``sfb_t8``
     - ``woad_sfb.typ.spef``
     - 61,504,804
     - ``5071ef6a50347d1ee8f559230624de2e62681cf2722f8179f8857fef7651b98f``
   * - ``sfb_t8``
     - ``woad_sfb.v``
     - 6,430,694
     - ``2e678f0088ad080999bad4f0b89d6c78763749f501e2f54b3c89ba0166c0aa20``
   * - ``sfb_t8``
     - ``woad_sfb_fast.lib``
     - 280,653
     - ``bd7f662d004f0260a23ddc9db293ea1ce94ece5d2d547adad78c3ced8d372a0f``
   * - ``sfb_t8``
     - ``woad_sfb_fast_arrivals.txt``
     - 49
     - ``5c4a8a5d886445fb9ab094701cf1462084b02f258bb404f34a2424fce45ab739``
   * - ``sfb_t8``
     - ``woad_sfb_func.sdc``
     - 41,104
     - ``6363fec96a1b9670f10c18fafff35163fe9a555bf43adac0b8230f7599d2608e``
   * - ``sfb_t8``
     - ``woad_sfb_shift.sdc``
     - 41,279
     - ``5f6bca60444dc232cd8f85fd354d84967064ce172487158f74b765897e9d58a1``
   * - ``sfb_t8``
     - ``woad_sfb_slow.lib``
     - 278,539
     - ``6ea8fad6a2ebc18c4d395dfdfdde827aa37a6945876af1e211fdebc160908956``
   * - ``sfb_t8``
     - ``woad_sfb_slow_arrivals.txt``
     - 49
     - ``3711c9549355f458a67610d3494baa07612ce3ab1f907eed90375604011c093e``
   * - ``sfb_t8``
     - ``woad_sfb_typ.lib``
     - 278,503
     - ``18eaa58a85049484611c5fc09977e9c2355311e77206030cc3809f9d883468c0``
   * - ``sfb_t8``
     - ``woad_sfb_typ_arrivals.txt``
     - 49
     - ``91f1c72d82ba7284d819533947f9161ab068bf9cd4bafa028051148fa692939f``
   * - ``sfb_t8_eco``
     - ``woad_sfb.fast.spef``
     - 61,504,495
     - ``811add178baf0580ca95413ff154dbcf55bcaa0e78775243f4896104678b1bad``
   * - ``sfb_t8_eco``
     - ``woad_sfb.gds``
     - 56,412,006
     - ``241c8b4019fb1c93091b6136b23f8b809c3a6b2e8338bffd13055d8016236b43``
   * - ``sfb_t8_eco``
     - ``woad_sfb.lef``
     - 41,876
     - ``d546fea02ad0456e9a747ee76a81184e12d67d1492d040b3a42567ab7c656fda``
   * - ``sfb_t8_eco``
     - ``woad_sfb.slow.spef``
     - 61,504,495
     - ``aaa8eefddabbb1babea0ee82587fa9dfe11abf21a73c78684114810fffea4065``
   * - ``sfb_t8_eco``
     - ``woad_sfb.typ.spef``
     - 61,504,494
     - ``fabdbcb0cdf95a1a0e851670ed41389481551971bb0a0b534e7c0a11eccf711b``
   * - ``sfb_t8_eco``
     - ``woad_sfb.v``
     - 6,430,694
     - ``2e678f0088ad080999bad4f0b89d6c78763749f501e2f54b3c89ba0166c0aa20``
   * - ``sfb_t8_eco``
     - ``woad_sfb_fast.lib``
     - 290,739
     - ``8837b000254b48cc97249b3405b41133ee1b36919afcdcf11f578e9449fc36b1``
   * - ``sfb_t8_eco``
     - ``woad_sfb_fast_arrivals.txt``
     - 49
     - ``949bc0673bdfe0d328086a1c7f559c702d098d131c82374c8d6702f5260ca0b7``
   * - ``sfb_t8_eco``
     - ``woad_sfb_func.sdc``
     - 41,104
     - ``f249e8ee64a9ee51f6e8ff4efd4a1237d8cbe51e109ef6a983a2a9b54947af15``
   * - ``sfb_t8_eco``
     - ``woad_sfb_shift.sdc``
     - 41,279
     - ``67044408e9d5e92d2bdc328e8e2b0422e963195f6f0e02265f28b1ebaec29df0``
   * - ``sfb_t8_eco``
     - ``woad_sfb_slow.lib``
     - 286,594
     - ``3a420e4ad4a205ba6ae7428ce4ae1d8cc43bdbad89084c651b1ce99dda52ebfc``
   * - ``sfb_t8_eco``
     - ``woad_sfb_slow_arrivals.txt``
     - 49
     - ``2c3fa05d56392e1163f09b7f60ca14987e46c4ef5ac9bf6a655a17a67307e46e``
   * - ``sfb_t8_eco``
     - ``woad_sfb_typ.lib``
     - 287,799
     - ``b718d78cd2747ef539a3e6ffc4d1633f00f96c2d12d2980ad0fb99aeaf2acd81``
   * - ``sfb_t8_eco``
     - ``woad_sfb_typ_arrivals.txt``
     - 49
     - ``122b5f31b14b893e0ed725dad9d484a1421ac837871a8801e9ad7f15c7f1ffe7``

What was not checked
--------------------

- The release run's DRC left out the kit's extra rules, as the sign-off command does for a
  release of this size. They ran clean on ``sfb`` and ``sfb_eco`` in runs 9 and 10 and on the
  repaired ``sfb_t8`` in run 13's record, and were not run on ``sfb_t8_eco``.
- The density rules were not run, and the SRAMs are black boxes in DRC and LVS.
