Whole sign-off from a clean checkout
====================================

.. image:: r15_final.png

``make signoff`` ran in a fresh clone with an empty ``build/``, at 8 threads, beside other runs.
The clone was made at commit 20c7f32, and pulled to daf79f5 while detailed routing ran, so that
its repair stage used both repair fixes found on r14 (a buffer at each scan input, and every
macro input judged before any is buffered). Between those commits nothing else that the flow
reads changed, except that the final stage's unit picture was not yet drawn, so it was drawn
afterwards from the final database with ``flow/final_picture.tcl``. The run took 3 hours 10
minutes: 1 hour 53 minutes to the final database, 9 minutes for the views, then 68 minutes of
sign-off and our own scripts. The verdict lines are in ``r15_signoff_summary.txt``::

    SIGNOFF FAIL tlde (not signed off): 25 passed; failed: antenna, drc; open: slack,
    electrical, record

Antenna and DRC fail only because their pending rows now cover nothing ("nothing fails under the
pending row: remove the row"): no net breaks an antenna rule, and the decks found no violation,
so the NW.b1 marker of r12 is gone with the floorplan fix. LVS, bench, gate simulation, coverage,
mutants, equivalence, crossings, clocks and the rest pass. From the flow's logs::

    balanced: mean 2.641, max 2.866, skew 0.556, SRAM offset 1.184 ns
    global route after repair: slow setup WNS -0.797 ns, TNS -6.027 ns; fast hold WNS 0.017 ns
    routed: slow setup WNS -0.629 ns, TNS -21.847 ns, 113 endpoints; fast hold WNS 0.028 ns
    repair: ... antenna nets 0 after 2 antenna rounds; routing DRC 0

.. list-table::
   :header-rows: 1

   * - figure
     - r12, whole run
     - r15, whole run
     - limit
   * - setup slack, slow corner
     - -0.443 ns, 90 endpoints
     - -0.323 ns, 16 endpoints, TNS -2.42 ns
     - 0
   * - hold slack, fast corner
     - +0.019 ns
     - +0.077 ns in func and shift
     - 0
   * - slew, capacitance over the limit (slow, func)
     - 149, 44 pins
     - 12, 3 pins
     - 0
   * - antenna nets, DRC markers
     - 25, 1
     - 0, 0
     - 0
   * - clock latency, skew (sign-off's figures)
     - 2.206, 0.459 ns
     - 2.214, 0.605 ns
     - 2.7, 0.6
   * - insertion delay max, skew (our script)
     - 2.605, 0.706 ns
     - 2.687, 0.706 ns
     - 2.7, 0.6
   * - SRAM pins ahead of the flop mean
     - 1.119 to 1.182 ns
     - 1.176 to 1.195 ns
     - 1.1 to 1.4
   * - utilization, power, static IR drop
     - 60.5%, 52.9 mW, 0.146%
     - 60.8%, 54.3 mW, 0.092%
     - 53%, -, 3%

The placement came out different from r13's, since the rows near the macros changed, and the
repair stage started from -0.629 ns on 113 endpoints where r14 started from -0.816 ns on 52. Its
own estimate again read +0.102 ns. Sign-off finds -0.323 ns on 16 endpoints, from a peak list's
power register into the list entries' confirmed flags, so one repair round timed from placement
estimates is not enough here. The 12 slew misses are the enables of cloned clock gates in the
register bank (2.66 ns against 2.507), and the capacitance misses are store read-data flops
(up to 387 fF). The store macro pins are within their limits now.

Our clock report fails skew: 0.706 ns over flops and gate clock pins. The middle south region
alone spans 0.67 ns, from its earliest gate clock pin (2.017 ns) to its latest gated flop
(2.687 ns), and the two alignment buffers that the tree stage gave its arm, chosen from placement
estimates, put it later than the other regions once routed. On r14, with one buffer there, the
same measure read 0.559 ns. Sign-off's own clock checks pass.

Our other scripts passed on the final database: the floorplan check (all but utilization, listed),
the scan shift simulation through all 8 chains (4,096 bits) and the four-state run. This run did
not pass ``--record``, so ``runs/signoff.csv`` is still not written. ``make signoff`` now records.
