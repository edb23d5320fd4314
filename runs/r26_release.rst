Run 26: release 1.4
===================

Release 1.4 is commit 12bcba6. We cloned that commit into a fresh folder beside the locked
limits, gave it an empty build folder, and ran::

   make signoff SIGNOFF_FLAGS=--release

This built the three levels, ``sfb``, ``sfb_t8`` and ``sfb_135``, each from the RTL to its GDS,
ran the project's checks on each, wrote and checked its hand-off views and judged it with
``signoff run --release``; then it built each level's ECO revision on that routed base and judged
it the same way, and at the base level the two metal revisions as in release 1.3. At the grade,
the abstract check held each revision's abstract to that of ``sfb`` and ``sfb_eco``. The whole
run took 11,565 s (193 minutes), exit 0, and the clone had no changed file at its end.

Verdicts
--------

All eight revisions: SIGNOFF PASS. The lines below are an excerpt of each run; every other check
of each run passed too, and none failed.

::

   signoff run signoff/sfb.toml --out build/signoff-sfb --release
   PASS  lock         3 of 3 items passed, 1 s
   PASS  crossings    11 of 11 items passed, 80 s
   PASS  slack        36 of 36 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 149 s
   PASS  mutants      2 of 2 items passed, 226 s
   PASS  power        4 of 4 items passed, 511 s
   PASS  ir           2 of 2 items passed, 797 s
   PASS  lvs          11 of 11 items passed, 1015 s
   PASS  drc          3 of 3 items passed, 1047 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/sfb_eco.toml --out build/signoff-sfb_eco --release
   PASS  lock         2 of 2 items passed, 1 s
   PASS  crossings    11 of 11 items passed, 129 s
   PASS  slack        36 of 36 items passed, 139 s
   PASS  equiv        6 of 6 items passed, 152 s
   PASS  mutants      2 of 2 items passed, 222 s
   PASS  frozen       7 of 7 items passed, 279 s
   PASS  power        4 of 4 items passed, 323 s
   PASS  ir           2 of 2 items passed, 662 s
   PASS  lvs          11 of 11 items passed, 935 s
   PASS  drc          3 of 3 items passed, 988 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb_eco: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/sfb_m1.toml --out build/signoff-sfb_m1 --release
   PASS  lock         2 of 2 items passed, 1 s
   PASS  crossings    12 of 12 items passed, 148 s
   PASS  slack        36 of 36 items passed, 153 s
   PASS  equiv        6 of 6 items passed, 190 s
   PASS  mutants      2 of 2 items passed, 230 s
   PASS  frozen       5 of 5 items passed, 282 s
   PASS  power        4 of 4 items passed, 344 s
   PASS  ir           2 of 2 items passed, 738 s
   PASS  lvs          11 of 11 items passed, 1121 s
   PASS  drc          3 of 3 items passed, 1151 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb_m1: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/sfb_eco_m1.toml --out build/signoff-sfb_eco_m1 --release
   PASS  lock         2 of 2 items passed, 1 s
   PASS  crossings    12 of 12 items passed, 136 s
   PASS  slack        36 of 36 items passed, 210 s
   PASS  equiv        6 of 6 items passed, 258 s
   PASS  mutants      2 of 2 items passed, 308 s
   PASS  frozen       5 of 5 items passed, 412 s
   PASS  power        4 of 4 items passed, 474 s
   PASS  ir           2 of 2 items passed, 921 s
   PASS  lvs          11 of 11 items passed, 1270 s
   PASS  drc          3 of 3 items passed, 1317 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb_eco_m1: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/sfb_t8.toml --out build/signoff-sfb_t8 --release
   PASS  lock         3 of 3 items passed, 1 s
   PASS  crossings    11 of 11 items passed, 117 s
   PASS  slack        36 of 36 items passed, 182 s
   PASS  equiv        6 of 6 items passed, 203 s
   PASS  mutants      2 of 2 items passed, 262 s
   PASS  power        4 of 4 items passed, 406 s
   PASS  ir           2 of 2 items passed, 880 s
   PASS  lvs          11 of 11 items passed, 1235 s
   PASS  drc          3 of 3 items passed, 1285 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb_t8: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/sfb_t8_eco.toml --out build/signoff-sfb_t8_eco --release
   PASS  lock         2 of 2 items passed, 1 s
   PASS  crossings    11 of 11 items passed, 140 s
   PASS  slack        36 of 36 items passed, 224 s
   PASS  equiv        6 of 6 items passed, 255 s
   PASS  mutants      2 of 2 items passed, 299 s
   PASS  frozen       7 of 7 items passed, 452 s
   PASS  power        4 of 4 items passed, 463 s
   PASS  ir           2 of 2 items passed, 1002 s
   PASS  lvs          11 of 11 items passed, 1399 s
   PASS  drc          3 of 3 items passed, 1448 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb_t8_eco: 31 passed; not applicable: rebuilt, levels, faults

   signoff run signoff/sfb_135.toml --out build/signoff-sfb_135 --release
   PASS  lock         3 of 3 items passed, 1 s
   PASS  crossings    11 of 11 items passed, 146 s
   PASS  slack        36 of 36 items passed, 164 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  mutants      2 of 2 items passed, 248 s
   PASS  power        4 of 4 items passed, 373 s
   PASS  ir           2 of 2 items passed, 871 s
   PASS  lvs          11 of 11 items passed, 1212 s
   PASS  drc          3 of 3 items passed, 1264 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb_135: 30 passed; not applicable: frozen, rebuilt, levels, faults

   signoff run signoff/sfb_135_eco.toml --out build/signoff-sfb_135_eco --release
   PASS  lock         2 of 2 items passed, 1 s
   PASS  crossings    11 of 11 items passed, 180 s
   PASS  slack        36 of 36 items passed, 201 s
   PASS  equiv        6 of 6 items passed, 234 s
   PASS  mutants      2 of 2 items passed, 272 s
   PASS  frozen       7 of 7 items passed, 392 s
   PASS  power        4 of 4 items passed, 457 s
   PASS  ir           2 of 2 items passed, 1007 s
   PASS  lvs          11 of 11 items passed, 1366 s
   PASS  drc          3 of 3 items passed, 1395 s
           note: the kit's extra rules were not run: this is a release of over 10,000 cells
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb_135_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check compared each revision's main figures with ``runs/signoff.csv`` (runs 16 to 19
for the base level's four revisions, runs 13 and 14 for the derivative's, runs 23 and 24 for the
grade's), and all 20 of each were within their bounds. The lock check compared the locked limits
(3 items at each base revision, 2 at each ECO and metal revision). The sign-off figures of the eight
runs:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - ``sfb``
     - ``sfb_eco``
     - ``sfb_m1``
     - ``sfb_eco_m1``
     - ``sfb_t8``
     - ``sfb_t8_eco``
     - ``sfb_135``
     - ``sfb_135_eco``
   * - Power, typical, workload (mW)
     - 39.127
     - 39.136
     - 39.128
     - 39.137
     - 45.143
     - 45.145
     - 43.299
     - 43.300
   * - Setup, slow, func (ns)
     - +1.077
     - +1.077
     - +1.077
     - +1.077
     - +1.100
     - +1.100
     - +0.137
     - +0.137
   * - Hold, fast (ns)
     - +0.068
     - +0.068
     - +0.068
     - +0.068
     - +0.069
     - +0.069
     - +0.070
     - +0.070
   * - Static drop, VDD (%)
     - 0.063
     - 0.063
     - 0.063
     - 0.063
     - 0.081
     - 0.081
     - 0.114
     - 0.114
   * - Period (ns)
     - 8.333
     - 8.333
     - 8.333
     - 8.333
     - 8.333
     - 8.333
     - 7.407
     - 7.407

A release counts the twelve runs of the bench alone. The mutants passed at every revision with 29
of 30 and 18 of 20, and the survivors are those of release 1.3: ``store`` stuck at 1 in the
pointer gates' enables of bins 15 and 33, and ``u_ring.core_command_acknowledge_q`` without its
reset.

Project checks
--------------

Before each sign-off, ``make signoff`` ran the project's checks, and all passed: at each base
revision the floorplan, spare and scan targets on the placed and routed layouts (at the grade with
the channel rule), the clock check, the failing cases of both, the scan shift through all eight
chains and its failing case, the four-state checks and their failing case, the clock gate check,
the level check's failing case, the hand-off views at a one-instance top and the timing models
against the block with their failing cases; at each ECO revision the floorplan and scan targets
with the ECO pin order, the clock check, the change check (``added 0, removed 0, resized 0, moved
33, reconnected 0`` at all three levels) and its failing case, the plan's failing cases, the scan
shift, the four-state check of the netlist and the checks of its views; at each metal revision
the checks of release 1.3, with the same plan and mask list. At the grade, the abstract check
passed on both revisions and failed on a copy of the grade's abstract with ``out_data[3]`` moved
one pin pitch::

   ABSTRACT PASS: 97 pins, outline 2751.84 x 1375.92 um, equal to build/sfb/handoff/woad_sfb.lef
   FAIL pin out_data[3] on Metal2 moved by (9.6, 0) um from (2404.7 0 2404.9 0.72) to (2414.3 0 2414.5 0.72)
   ABSTRACT PASS: 97 pins, outline 2751.84 x 1375.92 um, equal to build/sfb_eco/handoff/woad_sfb.lef

The released layouts
--------------------

Every hand-off view of the six revisions of release 1.3 is byte for byte the view that run 21's
record lists::

   python3 scripts/handoff_table.py --build build --against runs/r21_release.rst --same sfb sfb_eco sfb_m1 sfb_eco_m1 sfb_t8 sfb_t8_eco
   sfb: 14 of 14 views equal the record
   sfb_eco: 14 of 14 views equal the record
   sfb_m1: 14 of 14 views equal the record
   sfb_eco_m1: 14 of 14 views equal the record
   sfb_t8: 14 of 14 views equal the record
   sfb_t8_eco: 14 of 14 views equal the record
   HANDOFF TABLE PASS: 0 faults

So the six are released in 1.4 exactly as in 1.3. The grade's 28 views and both final DEFs equal
those of the build that runs 23 and 24 judged.

Hand-off views
--------------

SHA-256 and size of every view that the run wrote, in ``build/REVISION/handoff``, as
``scripts/handoff_table.py`` lists them (``make handoff-table HANDOFF_REVISIONS="sfb sfb_eco
sfb_m1 sfb_eco_m1 sfb_t8 sfb_t8_eco sfb_135 sfb_135_eco"``). The logs of the view sessions and the
copy of the constraints that the models were written from are left out. The GDS carries no write
time, so a rebuild gives the same file.

.. list-table::
   :header-rows: 1

   * - Revision
     - File
     - Bytes
     - SHA-256
   * - ``sfb``
     - ``woad_sfb.fast.spef``
     - 55,447,066
     - ``e1ec9f96299516750d3af68e2445bda19a75d172fdfc3c6f619dd2fe67bfe938``
   * - ``sfb``
     - ``woad_sfb.gds``
     - 51,021,138
     - ``4736fea1d0eb3eecc6cd4e5b40402fa0852a0fe64e08b66bdb0e025faca664a9``
   * - ``sfb``
     - ``woad_sfb.lef``
     - 41,350
     - ``4764c2c1d8123885255373175717c4d45310fc5cff35971b1e2943ed0f4ffc67``
   * - ``sfb``
     - ``woad_sfb.slow.spef``
     - 55,447,066
     - ``5a73c04bc787387d6afa125b05618a2c143fbf0f6db3c4d6792b816018c8c201``
   * - ``sfb``
     - ``woad_sfb.typ.spef``
     - 55,447,065
     - ``dac0a46cce421630ad303d1ed9633f2aa5556b28daa89b55a20f7cdc66d86347``
   * - ``sfb``
     - ``woad_sfb.v``
     - 5,812,476
     - ``dd61ad8563846dfbaba5a8d53c2fc098d2c9ff023bbb5f348fae21f07d8954a6``
   * - ``sfb``
     - ``woad_sfb_fast.lib``
     - 275,773
     - ``9bf079926bceda876cccade0e33c2c5c3d5de865e231c77223f3e2d85bd33352``
   * - ``sfb``
     - ``woad_sfb_fast_arrivals.txt``
     - 49
     - ``91f56515463946d7e5b32036644fc3e906e26eb3f97ab897f436888270f520d7``
   * - ``sfb``
     - ``woad_sfb_func.sdc``
     - 40,044
     - ``2a46517a32c56137d3e17cd918434bbc662d1075e1782e47998131c89c66cfac``
   * - ``sfb``
     - ``woad_sfb_shift.sdc``
     - 40,219
     - ``438bb4e599ac06a8b9cac8aff3e8fc535608e207c0a9e90efd800ced1a9d665b``
   * - ``sfb``
     - ``woad_sfb_slow.lib``
     - 275,645
     - ``f4c299b505ecce2835c388e4112b7ada561a837179de441188eec1c21858966d``
   * - ``sfb``
     - ``woad_sfb_slow_arrivals.txt``
     - 49
     - ``712b3abd760794d9d320aa317f429af6f605456c4f320acd10d5f864e91d9786``
   * - ``sfb``
     - ``woad_sfb_typ.lib``
     - 275,654
     - ``9beed57ff8bcd61508f9ea2ed1dd68eb646d3e3160b91bcdf4dabfbecc7e3a40``
   * - ``sfb``
     - ``woad_sfb_typ_arrivals.txt``
     - 49
     - ``7f5765b215c66cb536b159fea298b2e1033266852dd48e0fe0bd8b181ff4c81d``
   * - ``sfb_eco``
     - ``woad_sfb.fast.spef``
     - 55,452,814
     - ``95235fc69e29512896c22f25970c0d5a43360e3f4a0d745dfdda92ebed3d18ed``
   * - ``sfb_eco``
     - ``woad_sfb.gds``
     - 51,020,198
     - ``0b0bf769edc6dfcfdfcaa1bc5c6dbc224ba1338be244151ecc193fdf582b5db3``
   * - ``sfb_eco``
     - ``woad_sfb.lef``
     - 41,596
     - ``0c2824b5ebe7a4622e9cad8d86303a6f1a0f88b4ec86441aed247b37ffc61229``
   * - ``sfb_eco``
     - ``woad_sfb.slow.spef``
     - 55,452,814
     - ``f5075e4e98d2e07610aae2eca4889528bb8bb45a263512533b29e6426ea87892``
   * - ``sfb_eco``
     - ``woad_sfb.typ.spef``
     - 55,452,813
     - ``6bfd445e3eaf16f73b277c78704d32fe63255aa27945680f1d443178a2de2c7d``
   * - ``sfb_eco``
     - ``woad_sfb.v``
     - 5,812,476
     - ``dd61ad8563846dfbaba5a8d53c2fc098d2c9ff023bbb5f348fae21f07d8954a6``
   * - ``sfb_eco``
     - ``woad_sfb_fast.lib``
     - 287,505
     - ``86416f73f5171dbef8bf05ce805e1507fdc210bb93dcbf18ae0914d6ee00f316``
   * - ``sfb_eco``
     - ``woad_sfb_fast_arrivals.txt``
     - 49
     - ``6fcc65e87d0ffb8b0e3580ce5cf7ea44f6ea375e40404023fe2c94e503c989a7``
   * - ``sfb_eco``
     - ``woad_sfb_func.sdc``
     - 40,044
     - ``a899181409d0c6521e37420a2508cd3cf740ae2e1b5dfcca133108de97443254``
   * - ``sfb_eco``
     - ``woad_sfb_shift.sdc``
     - 40,219
     - ``5feba1459974ba7631141e1752bf900a786134d93eda4cdb47666ab1ed39190e``
   * - ``sfb_eco``
     - ``woad_sfb_slow.lib``
     - 284,273
     - ``8c7ca01409aad56eb0b51ff38b42c60146bb502a1f765e9ff08de989f42ec0ce``
   * - ``sfb_eco``
     - ``woad_sfb_slow_arrivals.txt``
     - 49
     - ``1fccb095feb635aa61fc624beeedb96ea96e432e82b255c5e92a42597411d79e``
   * - ``sfb_eco``
     - ``woad_sfb_typ.lib``
     - 286,501
     - ``2765285aacb1e4ba11f832dbd11b5b2ff75e727a73714c6a7a94b4e3015f7c0b``
   * - ``sfb_eco``
     - ``woad_sfb_typ_arrivals.txt``
     - 49
     - ``12b9a751ce3ce99d277104091fcb0629a8502af505126cfd37f6f1b318cc9063``
   * - ``sfb_m1``
     - ``woad_sfb.fast.spef``
     - 55,477,030
     - ``cc2cba87a7c44aada802dae775ba60d69afa322b82f56c8f5d662a4ede56d37f``
   * - ``sfb_m1``
     - ``woad_sfb.gds``
     - 51,031,028
     - ``61f485e788dfb859ae9a0780947a324bab579c7bb459b93cc842f1ee0b02f382``
   * - ``sfb_m1``
     - ``woad_sfb.lef``
     - 41,350
     - ``4764c2c1d8123885255373175717c4d45310fc5cff35971b1e2943ed0f4ffc67``
   * - ``sfb_m1``
     - ``woad_sfb.slow.spef``
     - 55,477,030
     - ``94c15649ff4d3fd5ba9244895c7863bc2bae87bd4aebb5f7806fecc936f90055``
   * - ``sfb_m1``
     - ``woad_sfb.typ.spef``
     - 55,477,029
     - ``d95b62a666fc1f0eed0d1b92754f046cc050a10f56be0f1021dc06246c867698``
   * - ``sfb_m1``
     - ``woad_sfb.v``
     - 5,812,975
     - ``c40a1880b472185143877c6b0f507f50fa6099df1d8cae25c8765e1af4ae1191``
   * - ``sfb_m1``
     - ``woad_sfb_fast.lib``
     - 275,893
     - ``def8f4b500d884846d7b75e1244fc44bc4c2cf61a0fb4b4c0091e181c53b5cc5``
   * - ``sfb_m1``
     - ``woad_sfb_fast_arrivals.txt``
     - 49
     - ``22a51b1295ee20e0449c59274376d1e53165a7e2e21dbd0c9ea75676a02e8719``
   * - ``sfb_m1``
     - ``woad_sfb_func.sdc``
     - 40,044
     - ``e1e0123544e3fed6624bedbad24a8dc7161a61bb1151988fc78b41b153ec1591``
   * - ``sfb_m1``
     - ``woad_sfb_shift.sdc``
     - 40,219
     - ``5feba1459974ba7631141e1752bf900a786134d93eda4cdb47666ab1ed39190e``
   * - ``sfb_m1``
     - ``woad_sfb_slow.lib``
     - 275,743
     - ``63faa0a78c7f420bc1dbc4633e3ce7137da747ee7f666d40a84588ce18d96574``
   * - ``sfb_m1``
     - ``woad_sfb_slow_arrivals.txt``
     - 49
     - ``25d5bb2e0e34b448fad27591e935d0b03e1f101096c47201f9bde40f87039cd2``
   * - ``sfb_m1``
     - ``woad_sfb_typ.lib``
     - 275,623
     - ``331e0fc750e28087f9418144e700369d8a6ea021c2d761152c105d37ce84f70d``
   * - ``sfb_m1``
     - ``woad_sfb_typ_arrivals.txt``
     - 49
     - ``6d94f95b66b74939f37ee2859016ce75f61c36be7fac649bb771fc1a34facb06``
   * - ``sfb_eco_m1``
     - ``woad_sfb.fast.spef``
     - 55,482,778
     - ``6d1e6330599c0a10e0eed0d3b7b932d396f882ce8f35c048c4b5bf40b55f2245``
   * - ``sfb_eco_m1``
     - ``woad_sfb.gds``
     - 51,030,088
     - ``bed90193e0471506c374f3c8b5526f5da9745eab8bdaf91a9600669208031ad3``
   * - ``sfb_eco_m1``
     - ``woad_sfb.lef``
     - 41,596
     - ``0c2824b5ebe7a4622e9cad8d86303a6f1a0f88b4ec86441aed247b37ffc61229``
   * - ``sfb_eco_m1``
     - ``woad_sfb.slow.spef``
     - 55,482,778
     - ``ae0a913e7772525556b41d41d1dfb1fb8106af109a2f687a3b60382d471152fd``
   * - ``sfb_eco_m1``
     - ``woad_sfb.typ.spef``
     - 55,482,777
     - ``a8e8e00343dfb5fecd17ef9f03a66fc8c67361316ec00fd5515ba5383a1858b4``
   * - ``sfb_eco_m1``
     - ``woad_sfb.v``
     - 5,812,975
     - ``c40a1880b472185143877c6b0f507f50fa6099df1d8cae25c8765e1af4ae1191``
   * - ``sfb_eco_m1``
     - ``woad_sfb_fast.lib``
     - 287,625
     - ``05c56d6a1432e5c8fe52fe1f9d7bfed56bcbfc1396e6736b46347c9347fe031d``
   * - ``sfb_eco_m1``
     - ``woad_sfb_fast_arrivals.txt``
     - 49
     - ``443f94e2b69f9f6857c843d51b284ce6a21f95614561e247a2392a67ed6664b0``
   * - ``sfb_eco_m1``
     - ``woad_sfb_func.sdc``
     - 40,388
     - ``a85ef72f66e6d395932cd8254c504c4c4aa550b0aeab5466d8830c9023c39b75``
   * - ``sfb_eco_m1``
     - ``woad_sfb_shift.sdc``
     - 40,563
     - ``b21b5ab788ed1091267d8ae35f1edceaa82cdab70c125dfc4b0cfb866821d566``
   * - ``sfb_eco_m1``
     - ``woad_sfb_slow.lib``
     - 284,371
     - ``71611b2f9f23076d73c4f2a03b59998bfd82ed7f4d4ec9597aac91235203db3c``
   * - ``sfb_eco_m1``
     - ``woad_sfb_slow_arrivals.txt``
     - 49
     - ``18b6f293af5efa0a623eb08545a89d53568f9badc134d6b7334bc15d3f1569c9``
   * - ``sfb_eco_m1``
     - ``woad_sfb_typ.lib``
     - 286,470
     - ``3939204a09e9fe5b35d57375b4a7b5f403969e8153bf218b16adb43317d9d29e``
   * - ``sfb_eco_m1``
     - ``woad_sfb_typ_arrivals.txt``
     - 49
     - ``6d94f95b66b74939f37ee2859016ce75f61c36be7fac649bb771fc1a34facb06``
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
   * - ``sfb_135``
     - ``woad_sfb.fast.spef``
     - 57,165,371
     - ``399fb71e57bfd4073da5669624f1daa00899575c5702ac513c05e6501adc44b2``
   * - ``sfb_135``
     - ``woad_sfb.gds``
     - 51,548,618
     - ``0a6ad682be25f99620e1a82b6641f3552de2f7a401ff94ed164d6f9495818857``
   * - ``sfb_135``
     - ``woad_sfb.lef``
     - 41,284
     - ``54a9f30317e9d10456ab9fa530b0067f67708bc18e0098fa2e2cf26ae280cd04``
   * - ``sfb_135``
     - ``woad_sfb.slow.spef``
     - 57,165,371
     - ``398a98888233349cdf945ee15a1f211918891ecd8c4bb877a1aff98b982998d9``
   * - ``sfb_135``
     - ``woad_sfb.typ.spef``
     - 57,165,370
     - ``0da8a31868f27fff9542841cbce399e1cca897419ee403ff73b523597c173a56``
   * - ``sfb_135``
     - ``woad_sfb.v``
     - 5,887,841
     - ``c8326f27b91f3c5cb6b17e2a6ea591c0a98892dea8054f0cabc0da3b76d85bed``
   * - ``sfb_135``
     - ``woad_sfb_fast.lib``
     - 275,963
     - ``7b9e594fa41884f3e3fd9c2764fc274eb009250cdd8bc51d97f289317cfb205d``
   * - ``sfb_135``
     - ``woad_sfb_fast_arrivals.txt``
     - 49
     - ``0341a37bbc12f9cd62091b89b2693e5b8ec558474feb026ac100d3a7037a3853``
   * - ``sfb_135``
     - ``woad_sfb_func.sdc``
     - 41,118
     - ``a88f5e5af07ceb48ab7b80d63fa44b5c192067d9fa14a116dc5077dca3664c91``
   * - ``sfb_135``
     - ``woad_sfb_shift.sdc``
     - 41,293
     - ``d630041ba95d8d83c93b460675efc79527f3561e690ffa8c54041d91e0ce5ab3``
   * - ``sfb_135``
     - ``woad_sfb_slow.lib``
     - 275,509
     - ``ad8e0fdf785f1057e7e6edfc8eed18865243d86605628f30bee39566fde3560f``
   * - ``sfb_135``
     - ``woad_sfb_slow_arrivals.txt``
     - 49
     - ``39969d23f909c6fa00af645f0fbda61555f8b6ac08bcf68dbe4189c4fb89a8b8``
   * - ``sfb_135``
     - ``woad_sfb_typ.lib``
     - 275,657
     - ``794c1744f412767326df30334419e4c12540cd72aa7ae040b1246ef91b48ae66``
   * - ``sfb_135``
     - ``woad_sfb_typ_arrivals.txt``
     - 49
     - ``e523fc924e7fd8f206154ef392b516c124ea97cf38c4a8d4c0f74b8229b62788``
   * - ``sfb_135_eco``
     - ``woad_sfb.fast.spef``
     - 57,171,546
     - ``e54d83685cfde2910bc3cfd34b497418a0a3ddc6ceed08e7db39a5d5bcad7ebc``
   * - ``sfb_135_eco``
     - ``woad_sfb.gds``
     - 51,546,686
     - ``ad55bc67befe5b54ed6d89973dc5c4b9996f56d779b6be8694a3c5033a27a784``
   * - ``sfb_135_eco``
     - ``woad_sfb.lef``
     - 41,530
     - ``748e7e5382d23e212de7025f285703a9b0a3db929e28fce195a2e36f20987e57``
   * - ``sfb_135_eco``
     - ``woad_sfb.slow.spef``
     - 57,171,546
     - ``764727aeec678ddf28c49a4363abe5a0ad0f87af9c7bf18367ce96b4d30e039b``
   * - ``sfb_135_eco``
     - ``woad_sfb.typ.spef``
     - 57,171,545
     - ``cbe0ea56ac26052d32ef923b439626af0c2efdbb421028f5ccdde86512252750``
   * - ``sfb_135_eco``
     - ``woad_sfb.v``
     - 5,887,841
     - ``c8326f27b91f3c5cb6b17e2a6ea591c0a98892dea8054f0cabc0da3b76d85bed``
   * - ``sfb_135_eco``
     - ``woad_sfb_fast.lib``
     - 282,948
     - ``79c1fb10399ab2d6c1d7502c24d59054bf5c7280a9257db2b65e1fd4ea52a3c2``
   * - ``sfb_135_eco``
     - ``woad_sfb_fast_arrivals.txt``
     - 49
     - ``0341a37bbc12f9cd62091b89b2693e5b8ec558474feb026ac100d3a7037a3853``
   * - ``sfb_135_eco``
     - ``woad_sfb_func.sdc``
     - 41,118
     - ``997f688290861fea7d00a864b108dac1319b1a1bfeba995924015df9155f717a``
   * - ``sfb_135_eco``
     - ``woad_sfb_shift.sdc``
     - 41,293
     - ``d630041ba95d8d83c93b460675efc79527f3561e690ffa8c54041d91e0ce5ab3``
   * - ``sfb_135_eco``
     - ``woad_sfb_slow.lib``
     - 281,018
     - ``191d1f4127f0252254d9c53addb0aa224e5faaa21644ff6865ad73a56f46ddf1``
   * - ``sfb_135_eco``
     - ``woad_sfb_slow_arrivals.txt``
     - 49
     - ``39969d23f909c6fa00af645f0fbda61555f8b6ac08bcf68dbe4189c4fb89a8b8``
   * - ``sfb_135_eco``
     - ``woad_sfb_typ.lib``
     - 282,373
     - ``5695b617ff2f41d9a4eca1749e83a0c1a4558b4604067b78fd8f5f54f8a39d5e``
   * - ``sfb_135_eco``
     - ``woad_sfb_typ_arrivals.txt``
     - 49
     - ``ec5af3715b1a67fe6f205afbe7e7957989634245e6c6fdefc7bacec021dad02d``

What was not checked
--------------------

- The release run's DRC left out the kit's extra rules, as the sign-off command does for a
  release of this size. They ran clean on the same layouts of every revision in runs of their
  own: ``sfb`` (run 16), ``sfb_eco`` (17), ``sfb_m1`` (18), ``sfb_eco_m1`` (19 and 20), ``sfb_t8``
  (13), ``sfb_t8_eco`` (25), ``sfb_135`` (23) and ``sfb_135_eco`` (24).
- The density rules were not run, and the SRAMs are black boxes in DRC and LVS. The RTL check
  rests on random cycles for part of the compare points (163 of 16,305 in ``sfb`` and
  ``sfb_135``); the equivalence check proves the netlists in full. These are the command's own
  notes.
- The twelve locked runs never read ``STATUS`` bit 9 or bits 31:28. The status bench, an extra
  bench in every six-tap configuration, reads both.
