r16: the outline at 53%, pin registers and the calibrated tree (current netlist)
================================================================================

The first run on the new core (2,550.72 x 1,700.4 um) used r15's synthesized netlist, before the
TxID rework, with the flow of commit 1cdde79. It was judged at placement, the tree and global
route, and stopped in detailed routing to give its cores to the whole run r17.

Placement
---------

The first placement on the new core read 51.1% utilization (1.011 mm2 of cells), inside the band
that the floorplan check allows before the tree and repairs, but it put the result stream's output
registers 1.1 mm from their north pins, beside the stream logic in the south of the middle column
(median distance 1,122 um; ``dm_`` 32 um, ``cfg_`` 82 um). Exclusive placement regions for the pin
registers made the global placer diverge::

  [INFO GPL-0019] Utilization:                    -3.809 %
  [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an invalid step length (Inf or NaN).

It counts all 138,000 um2 of the floorplan's keep-outs inside each region. The flow now puts each
pin register inside its pin and holds it there through global placement, so the logic behind it
is drawn towards the pins.

.. list-table::
   :header-rows: 1

   * - placement (flow/report.tcl, slow setup and fast hold, ideal clocks)
     - WNS (ns)
     - TNS (ns)
     - hold WNS (ns)
     - ``res_`` registers from their pins, median
   * - free
     - -0.497
     - -15.47
     - -0.272
     - 1,122 um
   * - pin registers held
     - -0.132
     - -0.95
     - -0.273
     - 35 um

The floorplan check's new port-register rule fails on the free placement (3 ``dm_``, 65 ``res_`` and 29
``cfg_`` registers more than 50 um from their edge) and passes on the held one.

Clock tree
----------

With the clock wires estimated at the routed trunk's figures, the SRAM arms buffered apart and
the offset bound at 1.1 ns, the tree stage reported (placement estimates, slow corner)::

  tree: mean 1.901, max 2.136, skew 0.617, SRAM offset 0.837 ns
  region delay buffers: 1, 0, 0, 0, 0, 0
  balanced: mean 2.203, max 2.436, skew 0.523, SRAM offset 1.139 ns
  cts: slow setup WNS 0.076 ns, TNS 0.000 ns; fast hold WNS 0.028 ns

r15's tree stage had read max 2.866 ns with four trunk delay buffers and three region alignment
buffers. The earliest sinks are now the gates of the transmitter table (1.91 ns) and the latest
their own gated flops and the TxID feed registers (2.43 ns). We tried splitting gate clusters until
their sinks lie within 150 um, to shorten the leaf buffers' wires: the gate copies rose from 275
to 760 and the estimated skew fell only from 0.523 to 0.503 ns, so it was not taken.

Global route
------------

No overflow on any layer (Metal2 33%, Metal3 29%, Metal4 10%, Metal5 7%), 4.85 m of wire. Repair
at global route took setup from -2.098 to -0.049 ns (TNS -0.201 ns) with hold at +0.020 ns.
Detailed routing left 7,817 violations after its second pass (r15: 7,361) and was stopped in its
third, so nothing after global route was measured in this run.
