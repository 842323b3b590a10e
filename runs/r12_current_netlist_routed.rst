Current netlist routed, whole sign-off
======================================

The netlist with the interpolator's step fix (commit eac76da) was taken through the flow as it then
stood: the designed trunk and SRAM branch with the stock builder below the center tap, and the
route stage's repair at global route. It ran from an empty ``build/`` at 8 threads in about
40 minutes. The whole ``signoff`` run then ran on a copy of the final database and GDS, with
``-j 6``, in 93 minutes, alongside other runs. The verdict lines are in
``r12_signoff_summary.txt``::

    SIGNOFF FAIL tlde (not signed off): 24 passed; failed: drc; open: antenna, slack,
    clocks, electrical, record

From the flow's logs (our own extraction for the final line)::

    cts: slow setup WNS 0.120 ns, TNS 0.000 ns; fast hold WNS 0.019 ns
    global route: slow setup WNS -3.272 ns, TNS -456.980 ns; fast hold WNS -0.095 ns
    global route after repair: slow setup WNS -0.796 ns, TNS -19.079 ns; fast hold WNS 0.033 ns
    final: slow setup WNS 0.095 ns, TNS 0.000 ns; fast hold WNS 0.015 ns

Global routing had no overflow on any layer (Metal2 39%, Metal3 35%, Metal4 11% and Metal5 9% of
their resources), and detailed routing ended with 0 violations.

.. list-table:: Against the first whole run
   :header-rows: 1

   * - figure
     - r10
     - r12
     - limit
   * - setup slack, slow corner
     - -1.291 ns, 354 endpoints
     - -0.443 ns, 90 endpoints, TNS -14.0 ns
     - 0
   * - hold slack, worst
     - -0.030 ns (shift, fast)
     - +0.019 ns (shift, fast)
     - 0
   * - clock latency, skew (sign-off's figures)
     - 2.255 ns, 0.484 ns
     - 2.206 ns, 0.459 ns
     - 2.7, 0.6
   * - clock-pin slew, typical corner
     - 275.5 ps
     - 187.2 ps, 202 pins
     - 150
   * - slew, capacitance and fanout (slow, func)
     - 268, 47, 1 pins
     - 149, 44, 1 pins
     - 0
   * - antenna nets
     - 33
     - 25
     - 0
   * - DRC
     - clean
     - 1 (NW.b1)
     - clean
   * - utilization
     - 60.4%
     - 60.5%
     - 53%
   * - power, static IR drop
     - 53.0 mW, 0.154%
     - 52.9 mW, 0.146%
     - 3%

The rtl check now passes, after the step fix. Lines and branches are covered at 93.7% and 97.0%,
and every mutant but one is caught (control mutants 95%, which the check accepts). The survivor
changes the load condition of the TxID check's ``confirm_slot`` to ``!slot_end``. It cannot be
seen at the outputs while scan_en is low. A confirm is written only in the cycle after slot_end,
whose slot is the one loaded the cycle before, so both versions hold the same value then, and the
peak lists copy ``confirm_slot`` only on that write. A k-induction proof on a copy of the module
(the assertion that the two registers agree whenever ``confirm_write`` is high) passed, the same
assertion without that condition failed at step 38, and the whole-block comparison of the two
designs did not finish in 15 minutes. With scan_en high the lists' gates open every cycle and the
values differ, which the testbench does not drive, since scan_en is held low in use. So no test
was added, and the mutant stands as a survivor of the function with the scan enable held.

The worst setup path runs from a peak list's power register to the enable of a cloned clock gate,
whose clock pin arrives 0.5 ns before the launching flop's. The next are the bank read-data flops
into the TxID feed across the east side. The electrical misses are nets that the router took round
the stacks, and the store macros' address and data pins (up to 0.70 ns of slew against 0.476 at the
typical corner). No repair ran after detailed routing in this flow.

The DRC miss is one NW.b1 marker at (1704.70, 1028.68): the cell at the end of the row just below
bank g1_p0's corner, 2 um from the macro's side, leaves 1.8 um of p-well to the macro's n-well.
The floorplan now stops rows 4 um short of a macro's side (commit 908e89c).

Our own clock report on this database, with sign-off's slow extraction: maximum insertion delay
2.605 ns, skew 0.706 ns (over the 0.6 ns limit, since our figure counts every clock gate), SRAM
pins 1.119 to 1.182 ns ahead of the flop mean. The scan shift simulation, the floorplan check and
the four-state run were not run on this database.
