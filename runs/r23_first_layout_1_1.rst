r23: the first layout of release 1.1
====================================

This is the first layout of the area-recovered design: the one-filter interpolator, the TxID check
on a ring of eight accumulators and the shared list selection (merged at commit 31f206b), on the
updated kit with the design slew limits, the 1.1 core of 2,455.68 x 1,636.74 um and the spare cells.
``make signoff`` was started in a fresh clone of 31f206b with an empty build folder, at 8 threads.
It stopped in global routing. The routing settings were changed twice on main (commits 6cbe6a6 and
783ebac), pulled into the same clone, and ``make signoff`` was started again there. Only
``flow/route.tcl`` and ``flow/repair.tcl`` differ between the two commits, so synthesis, floorplan,
placement and the tree were kept from the first start by their content stamps. This is therefore not a
run from a clean checkout at one commit, and it does not stand as the release run.

Synthesis and placement
-----------------------

Synthesis counts 47,230 cells with ABC's buffers and 44,549 without, which is the netlist that the
flow and sign-off read (sign-off's size check reads 44,541, without the eight macros). Release 1.0
counted 61,304 with the buffers and 57,806 without. The placement holds 55,505 cells with the 780
spare gates of 52 clusters (1.41%), at 50.6% utilization before the tree and repairs, and the
floorplan check passes every item on it. After the tree the estimates read::

  balanced: mean 2.207, max 2.401, skew 0.444, SRAM offset 1.124 ns
  cts: slow setup WNS 0.081 ns, TNS 0.000 ns; fast hold WNS 0.053 ns

Global route
------------

The first global route ended with 15 overflows and the stage stopped::

  Metal3          720476        195049           27.07%             1 /  0 /  2
  Metal4          685434         58311            8.51%             0 /  1 /  4
  Metal5          832860         40623            4.88%             1 /  0 /  9
  [ERROR GRT-0116] Global routing finished with congestion.

All of them lay in the mouth of the group 2 channel of the profile banks, x 1,829 to 1,858 um, in
a column of tiles 58 to 62 um inside the channel where a TopMetal1 stripe pair drops its via stacks
to the rails. Those tiles had 23 to 28 horizontal tracks on Metal3 and Metal5 against about 29
elsewhere in the channel, and every net of the channel passes them on its way west. Eight tiles
were one track short, and the detours of two nets through the macro tiles beside them gave the
other seven.

The first fix set the Metal3 and Metal5 adjustment to 0 in regions over each channel mouth
(``set_global_routing_region_adjustment``). The router then read more resources than the layers
have, and the run was stopped before it routed::

  Metal3     Horizontal     939971       4126122          -338.96%
  Metal5     Horizontal     946489       6466515          -583.21%

The second fix lowered the derating of the horizontal layers over the whole block, Metal3 from 0.2
to 0.15 and Metal5 from 0.1 to 0.05, in the route and repair stages alike. Both layers are used to
less than 30%, so the detailed router keeps enough room. Global routing then ended without
overflow, and its repair took the estimated setup from -2.045 ns to -0.102 ns (release 1.0's run
r20: -0.096 ns). The worst path after it runs from a profile bank's read register to the TxID
ring (``banks/reader_bank_dout[0]`` to ``txid/ring_re[83]``)::

  Metal3          773500        193419           25.01%             0 /  0 /  0
  Metal5          888758         40093            4.51%             0 /  0 /  0
  global route after repair: slow setup WNS -0.102 ns, TNS -0.322 ns; fast hold WNS 0.052 ns

Detailed routing ended with no violation and left 16 nets over the antenna rule, which the repair
rounds take.

Repair rounds
-------------

Round 1 starts from sign-off's extraction of the detailed-routed database with the updated rules::

  routed: slow setup WNS 0.202 ns, TNS 0.000 ns, 0 endpoints; fast hold WNS 0.049 ns
  func repair: slow setup WNS 0.202 ns, TNS 0.000 ns, 0 endpoints; fast hold WNS 0.080 ns
  shift repair: fast hold WNS 0.028 ns
  cells added, moved or resized: 264; nets to reroute: 300

The round put 83 buffers at macro inputs, 30 drive buffers at nets near the design slew limit and 51
hold buffers, and left no slew or capacitance violator in func or shift. Its 300 changed nets were
rerouted to no violation in six passes. The first antenna round then found 74 violations, and its
diodes' reroute converged slowly: 3,312 violations after its first pass, 142 after the sixth, 49
after the tenth and eleventh, at three to four minutes a pass at 8 threads, and it was in its
stubborn-tiles passes when the run was stopped at the end of the session. The diodes sit where the
router had already packed the first reroute, so the next run should read the antenna report of
round 1 before this reroute to see whether the diodes cluster at the channel mouths. The second repair round, the final stage, the GDS,
the views, sign-off and our own scripts on the final database had not run.

The floorplan check passes every item on the detailed-routed database (``5_route``) before the
repair rounds::

  cells 895588 um2, macros 1203010 um2
  pass  utilization 52.2% (target 53% routed, 51.5 to 54.5 accepted on this routed database)
  pass  780 spare gates in 52 clusters, 1.36% of 57372 cells (0.8 to 1.5%)
  pass  no instance of a banned cell (0 found)

``runs/r23_route.png`` is the detailed-routed database with its cells colored by unit.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, run r20
     - release 1.1, run r23
   * - synthesized cells, with and without ABC's buffers
     - 61,304 and 57,806
     - 47,230 and 44,549
   * - die
     - 4.430 mm2
     - 4.108 mm2
   * - global route wire length
     - not recorded
     - 3.89 m
   * - setup WNS at the slow corner, sign-off's extraction of the detailed route
     - +0.136 ns (round 1 start)
     - +0.202 ns (round 1 start)
   * - hold WNS at the fast corner, after repair round 1
     - +0.081 ns
     - +0.080 ns (func), +0.028 ns (shift)
   * - clk_dsp insertion and skew, tree estimates
     - 2.442 and 0.432 ns
     - 2.401 and 0.444 ns
   * - utilization, detailed route before repair
     - not recorded
     - 52.2%
   * - throughput, worst pair (bench)
     - 13,512 cycles
     - 13,596 cycles

What was not run: the second repair round, the final database, DRC, LVS, sign-off's slack,
electrical, clock, power and IR checks on a 1.1 layout, our clock report on sign-off's SPEF, the
scan shift simulation and the four-state run on a 1.1 netlist from the layout. The insertion delay
and skew above are the tree's own estimates, not our clock report. The release run of 1.1 is a
``make signoff`` from a clean checkout at one commit with the routing settings of commit 783ebac.
