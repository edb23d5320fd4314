Run 33: clock closure of the derivatives on the new scheduler
=============================================================

Run 32 laid every level out again on the mended scheduler. Three layouts missed the project's
clock check: ``sfb_t8`` (skew over every sink 0.624 ns, tap bank 6's lead 0.245 ns), ``sfb_135``
(skew 0.616 ns) and ``sfb_150`` (tap bank 1's lead 0.311 ns). This run finds the causes in the
routed trees, mends them in the routed clock trim with settings of those levels alone, and signs
off ``sfb_t8``, ``sfb_135`` and ``sfb_150`` with their ECO revisions. The base ``sfb`` and its
revisions keep run 32's layouts, since their settings did not change.

Causes
------

In these trees the skew over every sink ran from the earliest SRAM clock pin to the latest
register, and each SRAM is clocked 0.25 to 0.36 ns ahead of its wrapper's registers. So a region whose registers arrive
early brings its SRAM out earlier still. We traced the earliest and latest sinks of each routed
tree through the tree, buffer by buffer (arrival at slow, extracted parasitics):

- ``sfb_t8``: the earliest sinks were input banks 0 and 1 (1.574 and 1.592 ns). Their branch of
  the H-tree, ``clk_h2_2`` to ``clk_h3_4`` to ``clk_h4_4``, drives a single buffer at its second and
  third levels, and reached its last level at 1.114 ns against 1.15 to 1.22 ns elsewhere. The latest were the output stage's delay line (2.198 ns, 128 registers two
  buffer levels behind a gate that hangs on a leaf net 300 um away) and the read captures of four
  tap banks (up to 2.190 ns).
- ``sfb_135``: the west half of the H-tree drives only the input banks, the IDFT and the
  scheduler, and its second level was 0.05 ns ahead of the east half's (0.917 and 0.924 against
  0.969 and 0.970 ns at the outputs). Input bank 3's SRAM was the earliest sink (1.423 ns), and the
  read captures of tap banks 2 and 3 the latest (2.039 ns).
- ``sfb_t8`` tap bank 6: the tree stage's best setting was 0.255 ns, with its driver of the
  largest size on the leaf net, and routing took it to 0.245 ns. No size of the SRAM's own buffer,
  driver or leaf buffer raised it.
- ``sfb_150`` tap bank 1: 0.311 ns after the trim, with the SRAM's pins at 0.047 ns, too near the
  trim's bound of 0.049 ns for a smaller buffer there.

The routed trim could not reach the first two, because it never resized the H-tree, nor the last
two, because it tried only the cells above the SRAM for a lead. Resizing on the extracted block of
run 32 showed the gain before any change of the flow: ``clk_h2_2`` and ``clk_h3_4`` of ``sfb_t8``
at ``sg13g2_buf_8`` and ``sg13g2_buf_4`` took the skew from 0.624 to 0.558 ns, and ``clk_h1_0`` of
``sfb_135`` at ``sg13g2_buf_8`` from 0.616 to 0.561 ns. One size smaller on one buffer above tap
bank 6's write registers raised its lead by 0.004 ns, and above its read captures by 0.002 ns.

Fixes
-----

- The clock trim may resize the H-tree's buffers above the earliest sinks, down to
  ``sg13g2_buf_4``, where a level sets ``clock_trim(branches)`` (``sfb_t8``, ``sfb_135``).
- Where a lead is outside its window, the trim also tries the buffers directly above the wrapper's
  registers, where a level sets ``clock_trim(wrapper_cells)`` (``sfb_t8``, ``sfb_150``).
- ``sfb_t8``'s first sign-off record run read hold at +0.037 ns at the fast corner, on the shift
  paths from ``u_output.out_data`` into ``u_output.delay_q``, where the flow's extraction read
  +0.072 ns. The capture clock's leaf stage, which runs about 300 um to the delay line's gate, was
  0.205 ns at sign-off against 0.179 ns in the flow. Its last hold repair now pads the ends below
  0.09 ns (``repair(routed_hold_margin)``, 0.07 ns elsewhere), which placed 54 delay cells and gave
  +0.059 ns at sign-off.

Both trim settings are 0 in ``flow/settings.tcl``. ``sfb_135``'s layout, built again after the
second key was added, which that level leaves at 0, gave the same DEF and GDS byte for byte
(SHA-256 ``f8c8179e8ab0f054...`` and ``e8717c91fbaa548b...``). ``sfb``, built again in a scratch
folder from commit f089896, gave run 32's signed-off DEF and GDS byte for byte (SHA-256
``4bc6622751cc5f61...`` and ``e0f6d9bbe971b6ed...``), so run 32's figures and verdicts of ``sfb``,
``sfb_eco``, ``sfb_m1`` and ``sfb_eco_m1`` stand for this tree. After the comments of
``flow/sfb_t8.tcl`` and ``flow/sfb_135.tcl`` were corrected (commit 8c1380d), both levels and
their ECO revisions were built again and gave the judged DEF and GDS byte for byte (``sfb_t8``
``da79b73b819821c7...`` and ``33ff50e3861251bd...``, ``sfb_t8_eco`` ``e921dede9ebef064...`` and
``fa960bcf01c8f1a2...``, ``sfb_135_eco`` ``2f1852d5bec84b49...`` and ``46238f0f63103fc4...``).

Clock figures
-------------

From the project's clock check on each routed block (slow corner, every sink):

.. list-table::
   :header-rows: 1

   * - Level
     - Run 32
     - Run 33
     - Tree cells, run 33
   * - ``sfb_t8``
     - skew 0.624 ns, tap bank 6 at 0.245 ns (failed)
     - insertion 2.355 ns, skew 0.563 ns, leads 0.305 to 0.336 and 0.260 to 0.285 ns
     - 878 (215 gates)
   * - ``sfb_135``
     - skew 0.616 ns (failed)
     - insertion 2.141 ns, skew 0.561 ns, leads 0.317 to 0.361 and 0.263 to 0.295 ns
     - 846 (207 gates)
   * - ``sfb_150``
     - tap bank 1 at 0.311 ns (failed)
     - insertion 2.133 ns, skew 0.500 ns, leads 0.263 to 0.298 ns
     - 915 (222 gates)

The trim of ``sfb_t8`` took five H-tree buffers from ``sg13g2_buf_16`` to ``sg13g2_buf_8`` and one
last-level buffer from ``sg13g2_buf_8`` to ``sg13g2_buf_16``, and three buffers of tap bank 6's
write registers from ``sg13g2_buf_8`` to ``sg13g2_buf_4``. That of ``sfb_135`` took ``clk_h2_0``,
``clk_h2_2``, ``clk_h3_0`` and ``clk_h4_9`` to ``sg13g2_buf_8``.

Sign-off
--------

Each revision's figures were first renewed in ``runs/signoff.csv`` by a run of their own (``--only
bench,size,placement,routing,slack,power,constrained,exceptions,goals --record``), since the
command does not record in a release run, and each revision was then judged by one whole
``--release`` run, which leaves out the kit's extra DRC rules for blocks of over 10,000 cells.
Those rules were not run on these layouts.

.. list-table::
   :header-rows: 1

   * - Revision
     - Command
     - Verdict
   * - ``sfb_135``
     - ``make DESIGN=sfb_135 signoff-base SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 30 passed
   * - ``sfb_135_eco``
     - ``make DESIGN=sfb_135 eco-signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 31 passed (frozen 7 of 7, 33 cells moved)
   * - ``sfb_t8``
     - ``make DESIGN=sfb_t8 signoff-base SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 30 passed
   * - ``sfb_t8_eco``
     - ``make DESIGN=sfb_t8 eco-signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 31 passed (frozen 7 of 7, 33 cells moved)
   * - ``sfb_150``
     - ``signoff run signoff/sfb_150.toml --release``
     - SIGNOFF PASS, 30 passed
   * - ``sfb_150_eco``
     - ``make DESIGN=sfb_150 eco-signoff SIGNOFF_FLAGS=--release``
     - SIGNOFF PASS, 31 passed (frozen 7 of 7, 33 cells moved)

::

   signoff run signoff/sfb_t8.toml --out build/signoff-sfb_t8 --release
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed, 954 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS sfb_t8: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures of the bases (sign-off's, with the clock figures above):

.. list-table::
   :header-rows: 1

   * - Figure
     - ``sfb_t8``
     - ``sfb_135``
     - ``sfb_150``
   * - Setup, slow, ``func``
     - +0.885 ns
     - +0.131 ns
     - +0.558 ns
   * - Hold, fast
     - +0.059 ns
     - +0.065 ns
     - +0.070 ns
   * - Power, typical, workload
     - 44.8 mW
     - 43.7 mW
     - 47.9 mW
   * - Static IR drop, VDD and VSS
     - 0.059%, 0.121%
     - 0.114%, 0.049%
     - 0.113%, 0.048%
   * - Placed standard cells
     - 39,765
     - 38,222 with 578 spares
     - 40,262 with 418 spares
   * - Synthesized cells
     - 34,260
     - 30,459
     - 31,653
   * - Port slack at the top, modulator and DAC bus, slow
     - +3.354, +3.827 ns
     - +2.568, +2.848 ns
     - +1.613, +2.438 ns
   * - Coverage, lines and branches
     - 99.6%, 99.0%
     - 99.5%, 98.7%
     - 99.5%, 98.7%
   * - Mutants, twelve runs
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The ``make`` targets run the project's own checks before the command: the floorplan and scan
check, the clock check and its failing case, the scan shift through every chain, the four-state
checks, the clock gate check, the hand-off views and timing models, and for the ECO revisions the
ECO's change count and its failing case. Each passed in every run above, and each failing case
was refused as expected. The ECO revisions' plans renamed their frozen port buffers after the new
bases (``signoff/sfb_t8_eco.frozen.toml``, ``signoff/sfb_135_eco.frozen.toml``, generated).

The first ``make DESIGN=sfb_150 signoff-base`` stopped before the command, in the failing case of
the timing-model check: the check refused the slow shift model with its ``scan_in[0]`` setup arc
moved by 0.1 ns, as it must, but reported a difference of +97.0 ps, outside the band of 98 to
102 ps that the case expected. The unedited shift models already differ from the block by up to
5.2 ps at the slow corner (``in_bin[4]``; ``scan_in[6]`` at +4.2 ps), so the edit shows as 100 ps
plus that difference. The band is now 94 to 106 ps. The command for ``sfb_150`` was then run
directly (``signoff run signoff/sfb_150.toml --release``) beside ``make DESIGN=sfb_150
handoff-checks``, the one group of project checks that had not yet passed.

The routed ``sfb_t8`` of this run is pictured in ``runs/r33_t8_units.png``.

CI
--

``bash .ci/run`` on a fresh clone of commit f089896, with an empty build folder and an empty
``HOME``: 47 passed, 0 failed, in 1,284 s, while sign-off runs shared the machine. On a fresh
clone of commit a7e3e3c, with the timing-model case's new band and this record: 47 passed,
0 failed, in 1,100 s.

What stays open
---------------

- ``sfb_135`` places 38,222 standard cells against the plan's 37,000 (release 1.4's layout placed
  36,318). Timing repair at 7.407 ns named 4,395 of them ``remap`` and 4,274 ``rebuffer``; the
  growth over release 1.4 was not traced further.
- The routed trim's H-tree moves give up some of the H-tree's symmetry for skew, and the flow's
  extraction still reads some long leaf nets faster than sign-off does.
