Clock tree, routing and GDS
===========================

The first full pass from placement to GDS (``make final``, 6 threads, about 30
minutes, 20 of them in detailed routing) ran twice. The first pass left scan_en
unbuffered into the cloned clock gates (5.4 ns slew) and missed the skew limit
(0.604 ns); the second, recorded here, fixed both.

The clk_dsp tree follows the plan's trunk and SRAM branch but not its H-tree: a
buf_16 trunk runs from the south-west pin along the south edge and up the middle
column to a center tap, the stock builder makes the tree below it with leaf clusters
of 8, every clock gate is cloned down to one leaf cluster with its own leaf buffer
(275 copies), and delay stages ahead of the gated subtree balance it. The 12 SRAM
clock pins hang on a branch that leaves right after the input buffer. Our own
``scripts/clock_report.tcl`` on the routed, extracted database::

    insertion delay, mean   2.292 ns
    insertion delay, max    2.564 ns   <= 2.7   PASS
    skew                    0.585 ns   <= 0.6   PASS
    SRAM pins ahead of the flip-flop mean   1.193 to 1.236 ns (1.1 to 1.4), spread 43 ps

The skew has 15 ps of margin, and the 2.4 ns aim that leaves room for the kit
update's extra wire load is missed.

.. list-table::
   :header-rows: 1

   * - stage
     - slow setup WNS (ns)
     - TNS (ns)
     - fast hold WNS (ns)
     - other
   * - after the tree and repair
     - +0.125
     - 0
     - +0.014
     - placement estimate
   * - global route, before repair
     - -3.81
     - -500.8
     - -0.153
     - overflow 0
   * - global route, after repair
     - -0.613
     - -11.85
     - -0.145
     - overflow 0
   * - final, extracted
     - -0.715
     - -21.97
     - +0.002
     - router DRC 0

Global routing took the closing notes' layer adjustments (0.65, 0.5, 0.15) to 1,672
overflows with clocks on Metal4 and Metal5 only; with 0.5 on Metal2, 0.2 on Metal3
and 0.1 above, and clocks on Metal3 to Metal5, it had none. The 3.8 ns at global
route came from nets whose pins lie on both sides of a macro stack, which the
placement estimate draws straight through: a combiner gate at the store_0 mouth
driving into the store_1 channel took 5.2 ns. Repair at global route stops at half
the TNS, so most of the -0.7 ns left is these detours.

Unchecked or failing after this pass: 33 nets break an antenna rule after detailed
routing (no repair and reroute after it yet), 161 electrical limits (slew on the
cloned gates' enables in the register bank, capacitance on the store's read-data
flops, slew on the SRAM address pins), and the picture ``r09_final.png`` shows that
the unit regions of the floorplan are still not followed.
