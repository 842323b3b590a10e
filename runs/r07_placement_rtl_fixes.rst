Placement after the RTL path fixes
==================================

The two RTL paths of ``r05_placement_depth8.rst`` were cut in the RTL: TxID now
registers the next slot's table entry before the slot and forms every list entry's
read address before the pick, and the interpolator registers the selected half of
the store word before the time weights (one more cycle, 1,043 a run). The same flow
on the new netlist gave::

    slow corner setup: WNS -0.072 ns, TNS -0.072 ns; fast corner hold: WNS -0.313 ns
    utilization 55.4% (cells 890,023 um2, macros 1,203,010 um2)

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - before (r05)
     - -0.483
     - -1.53
     - 6
   * - after
     - -0.072
     - -0.072
     - 1

The one endpoint left is a bank read-data register feeding TxID
(``banks/reader_bank_dout[1]`` to ``txid/feed_re[83]``), 0.9% of the period, which the
repair after the clock tree is expected to take. Hold is not repaired before the tree.
The unit regions of the floorplan are still not followed (``r07_place.png``), and
utilization stays open at 55.4%.
