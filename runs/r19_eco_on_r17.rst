r19: the kit-update ECO on r17's frozen database
================================================

The ECO stage of commit 780fb08 (``make eco`` with the frozen flow folder of r17, the kit copies
made and checked at the start of the run) on the frozen routed database of r17, which has the
reworked TxID check and the 53% outline. Sign-off was run on the result without ``drc``,
``gatesim``, ``mutants``, ``coverage``, ``bench``, ``power``, ``ir`` and ``record``, because the
whole run (DRC alone takes about 85 minutes) could not end before the session did. Those checks
have not been run on this database.

.. list-table::
   :header-rows: 1

   * - state
     - timed with
     - setup WNS (ns)
     - hold WNS (ns)
     - slew, capacitance violators
   * - frozen, kit's rules
     - sign-off, r17
     - +0.233
     - +0.081
     - 2, 4 pins
   * - frozen, updated rules
     - sign-off's extraction, start of pass 1
     - -0.197 (32 endpoints)
     - +0.081
     - 6, 12
   * - after pass 1
     - sign-off's extraction, start of pass 2
     - +0.166
     - +0.081
     - 0, 3
   * - after pass 2
     - sign-off
     - +0.166
     - +0.081
     - 0, 1 pin

Pass 1 changed 45 cells and removed one, rerouted 74 nets, and needed one antenna round; pass 2
changed 3 cells. Neither needed hold repair, and routing ended with no violation.

Our own ECO targets, with sign-off's slow SPEF of the ECO database::

  PASS  no instance of a banned cell (0 found)
  PASS  8 SRAMs keep master, place, orientation and status (0 changed)
  PASS  block pins unchanged (283 shapes frozen, 283 now)
  PASS  power grid unchanged (76724 shapes frozen, 76724 now)
  PASS  78 of 72073 standard cells added, removed or resized, 0.11% (at most 8%): 64 added, 1 removed, 13 resized
  PASS  clk_dsp insertion delay 2.496 ns (at most 2.7)
  PASS  clk_dsp skew 0.517 ns (at most 0.6)
  eco_check: all PASS

Sign-off (partial)
------------------

::

  figures: synth_cells=61304 die_area_um2=4.4298e+06 ... setup_slack_ns=0.1664 hold_slack_ns=0.080825 timed_endpoints=38152
  SIGNOFF FAIL tlde_eco (not signed off): 21 passed; failed: electrical, goals; not run: bench, coverage, mutants, gatesim, power, ir, drc, rebuilt, levels, faults, record

Pass: lock, design, size, structure, crossings, equivalence, frozen (pins, pin order, outline,
clock tree, ports, logic), placement, macros, grid, routing, antennas, parasitics with the
project's updated rules, corners, slack, clocks, constraints, exceptions, SDC, the rtl
equivalence of the ECO netlist and LVS. The goals check errs only because the bench was left out,
so the throughput figure was not measured; the die-area goal passes. The electrical check fails
on one pin::

  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst banks/dout_g1_p0[14]$_DFF_P_/Q 317.2 fF (at most 300)

a bank's DOUT register driving a long wire, which the stage's own extraction also showed as its
last capacitance violator. The stage's drive buffers act on slew or capacitance misses that its
timing shows, so the 10% margin now in the repair stage (commit 780fb08) is also the candidate for
the ECO's last pass; it has not been tried.
