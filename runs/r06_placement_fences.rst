Placement fences (not taken)
============================

The floorplan puts the peak lists and the result stream in the north of the middle
column, under the res_ pins, the register bank and port in the south, the combiner
in the lower west and the TxID accumulators in the lower east. The placer follows
none of that on its own (``r05_place.png``), so we tried exclusive placement regions
for those units, at PEAK_DEPTH 8.

.. list-table::
   :header-rows: 1

   * - placement
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - no fence
     - -0.483
     - -1.53
     - 6
   * - lists and stream fenced north
     - -0.528
     - -6.06
     - 30
   * - lists and register bank fenced
     - -1.984
     - -14.4
     - stopped
   * - four fences, placement not timing-driven
     - -4.440
     - -1324
     - stopped

The lists fence moved the stream under its pins and gave res_ready 0.5 ns more, but
TxID then spread across the middle-east and its inputs from the banks missed by up to
0.53 ns. A register-bank fence made it much worse, because 885 nets run from the
transmitter tables to TxID. Fences for the register bank, combiner or TxID made
timing-driven placement stop with ``[CRITICAL RSZ-2008] buffering pin ...: wire step
options empty`` on a different net each time, which we did not get to the bottom of.
The global placer also counts all 139,000 um2 of the floorplan's keep-outs as fixed
area inside every fence, so each fence had to be drawn far larger than its cells.

The fences were not taken into the flow. The TxID paths are fixed in the RTL, and the
floorplan's unit regions remain a plan that the placement does not yet follow.
