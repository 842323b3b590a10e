Runs
====

One row per flow run that reached a stage. Figures are at the slow corner for setup
and the fast corner for hold, with ideal clocks before the clock tree, from
``flow/report.tcl``. Area is the standard-cell area. Banned cells are instances of
sg13g2_mux4_1, sg13g2_dlygate4sd1_1 and sg13g2_dlygate4sd2_1.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - overflow
     - DRC
     - area (mm2)
     - utilization
     - banned cells
     - record
   * - r04, PEAK_DEPTH 12
     - f93cfa3
     - detailed placement
     - -0.348
     - -4.46
     - -0.313
     - not routed
     - not routed
     - 0.93
     - 56.6%
     - 0
     - r04_first_placement.rst
