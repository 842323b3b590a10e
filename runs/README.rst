Runs
====

One row per flow run that reached a stage. Figures are at the slow corner for setup
and the fast corner for hold, with ideal clocks before the clock tree, from
``flow/report.tcl`` before routing and from sign-off after it. Area is the standard-cell area. Banned cells are instances of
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
     - 0.94
     - 56.6%
     - 0
     - r04_first_placement.rst
   * - r05, PEAK_DEPTH 8
     - 2f38c5e
     - detailed placement
     - -0.483
     - -1.53
     - -0.316
     - not routed
     - not routed
     - 0.87
     - 55.0%
     - 0
     - r05_placement_depth8.rst
   * - r06, fences
     - 2f38c5e
     - detailed placement
     - -0.528
     - -6.06
     - not read
     - not routed
     - not routed
     - 0.88
     - 55.1%
     - 0
     - r06_placement_fences.rst
   * - r07, RTL path fixes
     - 08cd5d4
     - detailed placement
     - -0.072
     - -0.072
     - -0.313
     - not routed
     - not routed
     - 0.89
     - 55.4%
     - 0
     - r07_placement_rtl_fixes.rst
   * - r08, scan
     - a2698d9
     - detailed placement
     - +0.107
     - 0
     - -0.274
     - not routed
     - not routed
     - 1.01
     - 58.5%
     - 0
     - r08_scan.rst
   * - r09, clock tree and routing
     - 8114ddc
     - GDS
     - -0.715
     - -21.97
     - +0.002
     - 0
     - 0
     - 1.07
     - 60.4%
     - 0
     - r09_clock_route_final.rst
   * - r10, first sign-off
     - 8114ddc
     - sign-off run
     - -1.291
     - -133.3
     - -0.030
     - 0
     - 0 (KLayout deck)
     - 1.07
     - 60.4%
     - 0
     - r10_first_signoff.rst

   * - r11, capacitance as sign-off
     - 0f7d653
     - detailed placement
     - -0.424
     - -12.53
     - -0.275
     - not routed
     - not routed
     - 1.04
     - 59.4%
     - 0
     - r11_placement_rc_corners.rst

   * - r12, current netlist routed
     - eac76da
     - whole sign-off
     - -0.443
     - -14.0
     - +0.019
     - 0
     - 1 (NW.b1)
     - 1.08
     - 60.5%
     - 0
     - r12_current_netlist_routed.rst

   * - r13, six-tap clock tree
     - d63f68d
     - final, sign-off subset
     - -0.816
     - -7.53
     - -0.011
     - 0
     - 0 router, deck not run
     - not measured
     - not measured
     - 0
     - r13_six_tap_tree.rst

   * - r14, repair after routing
     - 20c7f32
     - final, sign-off subset
     - -0.031
     - -0.03
     - +0.077
     - 0
     - 0 router, deck not run
     - 1.08
     - 60.6%
     - 0
     - r14_post_route_repair.rst

   * - r15, make signoff, clean checkout
     - daf79f5
     - whole sign-off
     - -0.323
     - -2.42
     - +0.077
     - 0
     - 0
     - 1.09
     - 60.8%
     - 0
     - r15_clean_checkout_signoff.rst

   * - r16, outline at 53%, r15's netlist
     - 1cdde79
     - global route (stopped in detailed routing)
     - -0.049
     - -0.20
     - +0.020
     - 0
     - not routed
     - 1.01 placed
     - 51.1% placed
     - 0
     - r16_outline_53.rst

   * - r17, make signoff, clean checkout
     - 3f46a21
     - whole sign-off
     - +0.233
     - 0
     - +0.081
     - 0
     - 0
     - 1.09
     - 53.0%
     - 0
     - r17_clean_checkout_signoff.rst

   * - r18, ECO on r15's frozen database
     - fd58b28
     - ECO, sign-off
     - +0.125 own extraction
     - 0
     - +0.080
     - 0
     - 0
     - 1.09
     - r15's outline
     - 0
     - r18_eco_on_r15.rst

   * - r19, ECO on r17's frozen database
     - 780fb08
     - ECO, sign-off without DRC, power and function runs
     - +0.166
     - 0
     - +0.081
     - 0
     - not run
     - 1.10
     - 53.0%
     - 0
     - r19_eco_on_r17.rst

   * - r20, make signoff, clean checkout
     - 6855daa
     - GDS, views, sign-off: SIGNOFF PASS
     - +0.136
     - 0
     - +0.081
     - 0
     - 0
     - 1.10
     - 53.0%
     - 0
     - r20_signoff_pass.rst

   * - r20, ECO on r20's frozen database
     - 6855daa
     - ECO, views, sign-off: SIGNOFF PASS
     - +0.169
     - 0
     - +0.080
     - 0
     - 0
     - 1.10
     - 53.0%
     - 0
     - r20_signoff_pass.rst

   * - r21, updated kit and design slew limits, release 1.0's netlist
     - 14e4129
     - clock tree, then global route and its repair as a trial
     - +0.029 placed, +0.114 tree
     - 0
     - -0.273 placed, +0.030 tree
     - 0
     - not routed
     - 1.04 placed
     - 51.6% placed
     - 0
     - r21_updated_kit_slew_limits.rst

   * - r22, spare cells and the 1.1 outline, release 1.0's netlist
     - f0d70b3
     - detailed placement
     - +0.328
     - 0
     - -0.273
     - not routed
     - not routed
     - 1.03
     - 55.7%
     - 0
     - r22_spare_cells_outline.rst

   * - r23, first layout of release 1.1
     - 31f206b, routing of 783ebac
     - repair round 1 (antenna reroute, stopped)
     - +0.202 (sign-off's extraction)
     - 0
     - +0.080 func, +0.028 shift
     - 15, then 0
     - 0 router before antenna repair
     - 0.90
     - 52.2%
     - 0
     - r23_first_layout_1_1.rst

   * - r24, antenna round in a session of its own on r23's database, then r23's layout to sign-off
     - 97790ec on r23's build
     - whole sign-off (scratch run: round 1's database from a script run by hand)
     - +0.220
     - 0
     - +0.028
     - 0
     - 0
     - 0.90
     - 52.3%
     - 0
     - r24_antenna_session.rst

   * - r25, make signoff, clean checkout, release 1.1
     - 97790ec; release bars at 2544c57
     - whole sign-off and release bars
     - +0.220
     - 0
     - +0.028
     - 0
     - 0
     - 0.90
     - 52.3%
     - 0
     - r25_release_1_1.rst

   * - r26, release 1.2 ECO on r25's database, scratch sign-off
     - 88a14b2 on r25's build
     - whole sign-off of ``tlde_eco`` without ``--record`` (record check fails against release 1.0's rows)
     - +0.220
     - 0
     - +0.028
     - 0
     - 0
     - 0.90
     - 52.3%
     - 0
     - r26_eco_1_2.rst

   * - r27, make signoff, clean checkout, release 1.2 (release 1.1 rebuilt and its ECO)
     - dc655de's inputs; record 474f5d4
     - whole sign-off of ``tlde`` and ``tlde_eco`` with ``--record``, release bars
     - +0.220
     - 0
     - +0.028
     - 0
     - 0
     - 0.90
     - 52.3%
     - 0
     - r27_release_1_2.rst
   * - r28, make signoff, release 1.3 (release 1.1 rebuilt from an empty build, and its ECO)
     - 6157acc; record cb3e424
     - whole sign-off of ``tlde`` and ``tlde_eco`` with ``--record``, release bars
     - +0.220
     - 0
     - +0.028
     - 0
     - 0
     - 0.90
     - 52.3%
     - 0
     - r28_release_1_3.rst
