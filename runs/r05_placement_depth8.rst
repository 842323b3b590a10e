Placement at PEAK_DEPTH 8
=========================

With the list depth at 8 (``runs/r03_first_synthesis.rst``) the same flow gave::

    slow corner setup: WNS -0.483 ns, TNS -1.534 ns; fast corner hold: WNS -0.316 ns
    utilization 55.0% (cells 873,690 um2, macros 1,203,010 um2)

Six endpoints fail, none of them on res_ready any more (+0.74 ns there). Four are the
TxID read address, whose path runs in one cycle from the slot counter through the
16:1 pick of the slot's table entry, the window compare against every list entry,
the priority pick, the delay mux and the address sum: about 40 cell levels and 8.4 ns.
Two are in the interpolator's lane window (``interp/pair``, -0.17 ns). Both are RTL
paths, so they are fixed in the RTL rather than by the flow.

The early sign-off on this database passed its constraint checks (sdc 21 of 21,
constrained 19 of 19, exceptions 3 of 3), and the floorplan check passed with the
utilization listed as open.
