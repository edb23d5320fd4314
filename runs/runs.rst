Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - TAPS
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Std cells
     - Area (um2)
   * - :doc:`r01_taps`
     - 9179821
     - 6
     - detailed placement
     - +0.845
     - 0
     - not run
     - not routed
     - not routed
     - 33,469
     - 462,365 synthesized
   * - :doc:`r01_taps`
     - 9179821
     - 8
     - detailed placement
     - +0.840
     - 0
     - not run
     - not routed
     - not routed
     - 37,274
     - 503,452 synthesized

   * - :doc:`r02_layout`
     - c8a7369
     - 6
     - GDS
     - +0.979
     - 0
     - +0.000
     - 0
     - 0 (router)
     - 36,484
     - 610,670 cells, 52.5%
   * - :doc:`r03_signoff`
     - 966c027
     - 6
     - sign-off
     - +0.940
     - 0
     - +0.054
     - 0
     - 0
     - 36,511
     - 610,950 cells, 52.5%
   * - :doc:`r04_freeze`
     - 95db9fc
     - 6
     - sign-off
     - +0.919
     - 0
     - +0.021
     - 0
     - 0
     - 36,410
     - 606,382 cells, 52.4%
   * - :doc:`r05_eco`
     - ace3d46
     - 6
     - ECO sign-off
     - +0.919
     - 0
     - +0.021
     - 0
     - 0
     - 36,410 (33 moved)
     - 606,382 cells, 52.4%
   * - :doc:`r06_hold`
     - 23de22a
     - 6
     - sign-off
     - +0.919
     - 0
     - +0.063
     - 0
     - 0
     - 36,411
     - 606,396 cells, 52.4%
   * - :doc:`r07_eco`
     - 24a4902
     - 6
     - ECO sign-off
     - +0.919
     - 0
     - +0.063
     - 0
     - 0
     - 36,411 (33 moved)
     - 606,396 cells, 52.4%
   * - :doc:`r08_release`
     - dfb2346
     - 6
     - release, both revisions
     - +0.919
     - 0
     - +0.063
     - 0
     - 0
     - 36,411
     - 606,396 cells, 52.4%
   * - :doc:`r09_power`
     - 8d9d400
     - 6
     - sign-off
     - +1.076
     - 0
     - +0.062
     - 0
     - 0
     - 34,428
     - 567,748 cells, 51.4%
   * - :doc:`r10_eco`
     - a6af6f5
     - 6
     - ECO sign-off without ``ir``, ``drc`` and ``lvs``
     - +1.076
     - 0
     - +0.062
     - 0
     - not run
     - 34,428 (33 moved)
     - 567,748 cells, 51.4%
   * - :doc:`r11_release`
     - 9712a54
     - 6
     - release, both revisions
     - +1.076
     - 0
     - +0.062
     - 0
     - 0
     - 34,428
     - 567,748 cells, 51.4%
   * - :doc:`r12_t8_trial`
     - dbabbd2
     - 8
     - global route
     - +0.840
     - 0
     - +0.100 (flow)
     - 1 gcell
     - not routed
     - 36,218
     - 587,639 cells, 50.7%
   * - :doc:`r13_t8_closure`
     - 254770f
     - 8
     - sign-off, DRC failed (NW.b)
     - +1.100
     - 0
     - +0.069
     - 1 gcell
     - 42
     - 38,643
     - 622,874 cells, 51.6%
   * - :doc:`r14_t8_eco`
     - c3495df
     - 8
     - ECO sign-off without ``drc``
     - +1.100
     - 0
     - +0.069
     - 1 gcell
     - not run
     - 38,643 (33 moved)
     - 622,874 cells, 51.6%
   * - :doc:`r15_release`
     - 8078a09
     - 6, 8
     - release, all four revisions
     - +1.076, +1.100
     - 0
     - +0.062, +0.069
     - 0, 1 gcell
     - 0
     - 34,428, 38,643
     - 567,748 and 622,874 cells
   * - :doc:`r16_spares`
     - 9428e9e
     - 6
     - sign-off, with spares
     - +1.077
     - 0
     - +0.068
     - 0
     - 0
     - 34,982
     - 576,771 cells, 51.6%
   * - :doc:`r17_eco`
     - caa142c
     - 6
     - ECO sign-off, ``drc`` apart
     - +1.077
     - 0
     - +0.068
     - 0
     - 0 (run of its own)
     - 34,982 (33 moved)
     - 576,771 cells, 51.6%
   * - :doc:`r18_metal`
     - b4a55f1
     - 6
     - metal-only sign-off, ``sfb_m1``
     - +1.077
     - 0
     - +0.068
     - 0
     - 0
     - 34,982 (0 moved)
     - 576,771 cells, 51.6%
   * - :doc:`r18_metal`
     - b4a55f1
     - 6
     - metal-only sign-off, ``sfb_eco_m1``, ``drc`` apart
     - +1.077
     - 0
     - +0.068
     - 0
     - 0 (run of its own)
     - 34,982 (0 moved)
     - 576,771 cells, 51.6%
   * - :doc:`r18_metal`
     - b4a55f1
     - 6
     - metal-only sign-off, ``sfb_eco_m1``, whole (run 20)
     - +1.077
     - 0
     - +0.068
     - 0
     - 0
     - 34,982 (0 moved)
     - 576,771 cells, 51.6%
   * - :doc:`r21_release`
     - a8e4764
     - 6, 8
     - release, all six revisions
     - +1.077, +1.100
     - 0
     - +0.068, +0.069
     - 0, 1 gcell
     - 0
     - 34,982, 38,643
     - 576,771 and 622,874 cells
   * - :doc:`r22_135_trial`
     - 0437c34, tie reach off
     - 6
     - global route, ``sfb_135`` at 7.407 ns, first build
     - +0.201
     - 0
     - +0.102
     - 0
     - not routed
     - reported in the record
     - 460,111 synthesized
   * - :doc:`r22_135_trial`
     - 5f7cf86
     - 6
     - global route, ``sfb_135``, the grade's flow
     - +0.181
     - 0
     - +0.100
     - 0
     - not routed
     - 36,316
     - 460,111 synthesized
   * - :doc:`r23_135_closure`
     - 5f7cf86
     - 6
     - sign-off, ``sfb_135``, whole
     - +0.137
     - 0
     - +0.070
     - 0
     - 0
     - 36,318
     - 586,483 cells, 51.9%
   * - :doc:`r24_135_eco`
     - 7fde24d
     - 6
     - sign-off, ``sfb_135_eco``, whole
     - +0.137
     - 0
     - +0.070
     - 0
     - 0
     - 36,318 (33 moved)
     - 586,483 cells, 51.9%
   * - :doc:`r25_t8_eco_drc`
     - 11dfbbd's flow
     - 8
     - DRC with the extra rules, ``sfb_t8_eco``
     - 
     - 
     - 
     - 
     - 0
     - 38,643 (33 moved)
     - 622,874 cells
   * - :doc:`r26_release`
     - 12bcba6
     - 6, 8, 6
     - release, all eight revisions
     - +1.077, +1.100, +0.137
     - 0
     - +0.068, +0.069, +0.070
     - 0
     - 0
     - 34,982, 38,643, 36,318
     - 576,771, 622,874 and 586,483 cells
   * - :doc:`r27_150_trial`
     - 9708126
     - 6
     - global route, ``sfb_150`` at 6.666 ns
     - +0.111
     - 0
     - +0.100
     - 7
     - not routed
     - 31,404 synthesized
     - 484,477 synthesized
   * - :doc:`r28_150_closure`
     - ac6f814
     - 6
     - sign-off, ``sfb_150``
     - +0.414
     - 0
     - +0.062
     - 7
     - 0
     - 41,999
     - 661,755
   * - :doc:`r29_150_eco`
     - d48f561
     - 6
     - sign-off, ``sfb_150_eco``
     - +0.414
     - 0
     - +0.062
     - 7
     - 0
     - 41,999 (33 moved)
     - 661,755
   * - :doc:`r30_rebuilt`
     - ac6f814
     - 6, 8, 6
     - hand-off views of the eight released revisions
     -
     -
     -
     -
     -
     - 34,982, 38,643, 36,318
     - 
   * - :doc:`r31_150_make`
     - 67387fd
     - 6
     - ``make DESIGN=sfb_150 signoff-level`` from a clean clone
     - +0.414
     - 0
     - +0.062
     - 7
     - 0
     - 41,999
     - 661,755
   * - :doc:`r32_scheduler`
     - 1ca458f
     - 6
     - ``sfb`` signed off on the new scheduler (``--release``)
     - +1.060
     - 0
     - +0.064
     - 5
     - 0
     - 35,898
     - 580,310
   * - :doc:`r32_scheduler`
     - 46c9f12
     - 6
     - ``sfb_150`` routed, clock check failed (tap bank 1 lead 0.311 ns); sign-off PASS
     - +0.558
     - 0
     - +0.070
     - 3
     - 0
     - 40,240
     - 646,520
   * - :doc:`r32_scheduler`
     - 899bdcd
     - 8
     - ``sfb_t8`` routed, clock check failed (skew 0.624 ns)
     - +0.816
     - 0
     - +0.072
     - 4
     - 0
     - not counted
     - not counted
   * - :doc:`r32_scheduler`
     - 899bdcd
     - 6
     - ``sfb_135`` routed, clock check failed (skew 0.616 ns)
     - not kept
     - not kept
     - not kept
     - not kept
     - 0
     - not kept
     - not kept
   * - :doc:`r33_clock_closure`
     - 2497875
     - 6
     - ``sfb_135`` signed off on the new scheduler (``--release``)
     - +0.131
     - 0
     - +0.065
     - 33
     - 0
     - 38,222
     - 603,453
   * - :doc:`r33_clock_closure`
     - e1b69cb
     - 8
     - ``sfb_t8`` signed off on the new scheduler (``--release``)
     - +0.885
     - 0
     - +0.059
     - 6
     - 0
     - 39,765
     - 625,881
   * - :doc:`r33_clock_closure`
     - f089896
     - 6
     - ``sfb_150`` routed, clock check passed
     - +0.558
     - 0
     - +0.070
     - 3
     - 0
     - 40,262
     - 646,721
   * - :doc:`r34_start_rule`
     - 7c9f182
     - 6
     - ``sfb`` and its ECO and metal revisions signed off on the new start rule (``--release``)
     - +1.033
     - 0
     - +0.070
     - 7
     - 0
     - 35,485
     - 580,276
   * - :doc:`r34_start_rule`
     - 437e90c
     - 8
     - ``sfb_t8`` and ``sfb_t8_eco`` signed off on the new start rule (``--release``)
     - +1.070
     - 0
     - +0.082
     - 12
     - 0
     - 39,081
     - 625,692
   * - :doc:`r34_start_rule`
     - 7c9f182
     - 6
     - ``sfb_135`` and ``sfb_135_eco`` signed off on the new start rule (``--release``)
     - +0.221
     - 0
     - +0.054
     - 54
     - 0
     - 36,867
     - 590,357
   * - :doc:`r34_start_rule`
     - 7c9f182
     - 6
     - ``sfb_150`` and ``sfb_150_eco`` signed off on the new start rule (``--release``)
     - +0.509
     - 0
     - +0.058
     - 20
     - 0
     - 40,206
     - 654,652
   * - :doc:`r35_meeting_rounds`
     - ef74290
     - 6
     - ``sfb`` and its ECO and metal revisions signed off on the rule of run 35 (``--release``)
     - +1.003
     - 0
     - +0.062
     - 4
     - 0
     - 35,569
     - 579,146
   * - :doc:`r35_meeting_rounds`
     - ef74290
     - 8
     - ``sfb_t8`` and ``sfb_t8_eco`` signed off on the rule of run 35 (``--release``)
     - +0.724
     - 0
     - +0.084
     - 3
     - 0
     - 40,199
     - 633,238
   * - :doc:`r35_meeting_rounds`
     - ef74290
     - 6
     - ``sfb_135`` and ``sfb_135_eco`` signed off on the rule of run 35 (``--release``)
     - +0.153
     - 0
     - +0.068
     - 18
     - 0
     - 36,420
     - 593,115
   * - :doc:`r35_meeting_rounds`
     - ef74290
     - 6
     - ``sfb_150`` and ``sfb_150_eco`` laid out and recorded on the rule of run 35, judged in run 36
     - +0.528
     - 0
     - +0.064
     - 7
     - 0
     - 41,613
     - 659,364
   * - :doc:`r36_release_run`
     - bb9bde3
     - 6
     - ``sfb``, ``sfb_eco``, ``sfb_m1`` and ``sfb_eco_m1`` in the release run of this tree, SIGNOFF PASS
     - +1.003
     - 0
     - +0.062
     - 4
     - 0
     - 35,569
     - 579,146
   * - :doc:`r36_release_run`
     - bb9bde3
     - 8
     - ``sfb_t8`` and ``sfb_t8_eco`` in the release run of this tree, SIGNOFF PASS
     - +0.724
     - 0
     - +0.084
     - 3
     - 0
     - 40,199
     - 633,238
   * - :doc:`r36_release_run`
     - bb9bde3
     - 6
     - ``sfb_135`` and ``sfb_135_eco`` in the release run of this tree, SIGNOFF PASS
     - +0.153
     - 0
     - +0.068
     - 18
     - 0
     - 36,420
     - 593,115
   * - :doc:`r36_release_run`
     - bb9bde3
     - 6
     - ``sfb_150`` and ``sfb_150_eco`` in the release run of this tree, SIGNOFF PASS
     - +0.528
     - 0
     - +0.064
     - 7
     - 0
     - 41,613
     - 659,364
   * - :doc:`r37_due_order`
     - 8cfa5a5
     - 6, 8
     - the scheduler case ``due_order`` on every level's RTL and on a faulty copy, and the whole
       sign-off of all ten revisions from a fresh clone, SIGNOFF PASS; every layout byte for byte
       run 36's, and every figure the same
     - as run 36
     - 0
     - as run 36
     - as run 36
     - 0
     - as run 36
     - as run 36

Placed timing is at the slow corner in ``func``, with scan flops, clock gates, 5% derates and
250 ps of uncertainty, ideal clocks and placement parasitics.
Run 2's figures are the flow's own, on the layout extracted with the platform's rules, and run
22's and run 27's the flow's own on global-route parasitics. The figures of runs 3 to 11,
13 to 21, 23 to 26, 28, 29, 31, 32 (``sfb`` and ``sfb_150``), 33 to 37 are the sign-off's, setup at the
slow corner and hold at the fast one in ``func``, and those of run 32's ``sfb_t8`` and ``sfb_135``
the flow's own on the final layout. Overflow is
that of the global route, over the layers' real capacity. Area is the standard cells' without
fill, and the utilization counts the macros.
