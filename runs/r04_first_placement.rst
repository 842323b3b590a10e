First placement (PEAK_DEPTH 12)
===============================

The first placement of the whole design on the planned floorplan ran through
``make -f flow/flow.mk place`` in under three minutes on 8 threads, after two fixes
to the flow. Timing-driven global placement repairs as it goes and cannot buffer a
pin of a dont_touch instance, so it stopped on a clock gate's enable::

    [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'peaks/list_g1/entry\[0\].tap_gate/gate_cell/GATE' is dont_touch.
    [ERROR RSZ-3006] Failed to insert buffer before loads for net peaks/list_g1/_2029_

The clock gates now lose dont_touch for the placement and its repairs and get it
back after them.

Results at the slow corner with ideal clocks::

    slow corner setup: WNS -0.348 ns, TNS -4.459 ns; fast corner hold: WNS -0.313 ns

The 26 failing endpoints were the result stream's data registers and the TxID read
address. The worst path starts at the res_ready pin (4.2 ns input budget), goes
through a weak port buffer into the stream's load-enable tree of 128 flip-flops and
arrives 0.35 ns late. The picture (``r04_place_depth12.png``) shows why: the placer
put the stream and the peak lists in the middle of the die, about 950 um from the
res_ pins on the north edge, and the interpolator in the north of the middle column.

Utilization was 56.6% against the 53% target, listed in ``signoff/pending``. Hold is
not repaired before the clock tree.
