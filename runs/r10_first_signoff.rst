First whole sign-off run
========================

The whole ``signoff`` run (all groups, both modes, slow, typical and fast corners)
ran on a copy of the final database and GDS of the routed pass in
``r09_clock_route_final.rst``, with ``-j 6``, in 45 minutes. The configuration was
``signoff/tlde.toml`` with its ``[files]`` pointed at the copy, so that the flow could
go on writing ``build/flow``. The verdict lines are in ``r10_signoff_summary.txt``::

    SIGNOFF FAIL tlde (not signed off): 24 passed; failed: rtl, antenna, slack, clocks,
    electrical, record

What passed is most of the function and all of the decks: bench, gate simulation
from random and all-ones starts, coverage, mutants, equivalence with the synthesized
netlist, crossings, structure, placement, grid, power (53.0 mW), static IR drop
(0.154%, 1.8 mV, from the 512 feed points a net), routing (0 router violations),
DRC (main and extra rules) and LVS.

.. list-table:: Figures of the run
   :header-rows: 1

   * - figure
     - value
     - limit
   * - setup slack, slow corner
     - -1.291 ns (354 of 15,616 endpoints)
     - 0
   * - hold slack, worst (shift, fast)
     - -0.030 ns (scan_in[7])
     - 0
   * - clock latency, skew (sign-off's figures)
     - 2.255 ns, 0.484 ns
     - 2.7, 0.6
   * - clock-pin slew, typical corner
     - 275.5 ps
     - 150
   * - utilization (cells and macros over the core)
     - 60.4%
     - 53%
   * - logic cells
     - 57,919
     - 66,000
   * - power, IR drop
     - 53.0 mW, 0.154%
     - 3%

The failures and their causes, each listed in ``signoff/pending``:

- Setup misses by 1.29 ns where our own extraction read 0.72 ns, since sign-off takes
  the kit's nominal rules times 1.12 at the slow corner. The worst paths are bank read
  data into the TxID lag ring and nets routed round a macro stack.
- 268 slew, 47 capacitance and 1 fanout limits are broken: no repair runs after
  routing yet.
- 33 nets break an antenna rule; the flow repairs antennas only before detailed
  routing.
- The cloned gates' buf_4 leaf buffers give 275 ps of clock slew at the typical
  corner.
- ``rtl``: interp.step[6] is loaded with a constant 1 and has no reset, so synthesis
  replaced it by a constant, and the comparison with the RTL's free start state
  finds 12 registers that differ. The RTL should keep only the variable bits of
  step; that is the one RTL change the reports call for.
- ``record``: no runs/signoff.csv exists yet.

Not run: no ECO yet, and none of the kit update.

Our own scripts on the same routed database: the clock report passes (``r09``), the
four-state simulation passes on the RTL, and the scan shift simulation of the routed
netlist passes (``SCAN SHIFT PASS: 8 chains, lengths 135 1020 1014 1017 1016 1017 1017
1017, 4096 bits checked``). The floorplan check finds no banned cell, but it counts
fill into utilization (96.6%) and loses chains 4 and 5 after their last flop, where
repair added a cell that the tracer does not pass through; both are faults of the
check on a routed database, listed in ``signoff/pending``.
