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

Placed timing is at the slow corner in ``func``, with scan flops, clock gates, 5% derates and
250 ps of uncertainty, ideal clocks and placement parasitics.
