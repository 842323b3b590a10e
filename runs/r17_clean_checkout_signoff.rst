r17: make signoff from a clean checkout, TxID rework on the 53% outline
=======================================================================

``make signoff`` ran from a fresh clone of commit 3f46a21 with an empty build folder: synthesis of
the reworked TxID check, the 53% outline, pin registers held at their pins, the tree with
calibrated estimates and its faster SRAM branch, two repair rounds timed from sign-off's own
extraction, GDS, the hand-off views of that commit, then sign-off with ``--record`` and our own
scripts. Nothing was pulled into the checkout during the run. The kit-update ECO was not yet part
of ``make signoff`` at that commit.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - 187 pin registers held at their pins; chains of 135 and 7 x 1,038 flops
   * - tree (placement estimates)
     - mean 2.183, max 2.359, skew 0.464 ns, SRAM offset 1.120 ns; setup +0.098, hold +0.024 ns
   * - global route
     - no overflow; after repair -0.841 ns on a combiner a21oi_1 driving a long wire into the store
   * - detailed route
     - 0 violations after the fifth pass
   * - repair round 1, start (sign-off's extraction of ``5_route``)
     - setup +0.057 ns, hold +0.047 ns
   * - repair round 1
     - 154 macro-input buffers, 28 drive buffers, 268 cells changed, 207 nets rerouted, 2 antenna rounds
   * - repair round 2, start (sign-off's extraction of ``5_3_repair``)
     - setup +0.234 ns, hold +0.081 ns
   * - repair round 2
     - 13 macro-input buffers, 4 drive buffers, 27 cells changed, 17 nets rerouted, 1 antenna round

The issue with r15 was that the repair stage read +0.102 ns where sign-off read -0.323 ns, because
the nets it changed were timed from placement estimates. Now each round starts from sign-off's
extraction of the database the last round wrote. To check that the round's own figure can be
relied on, sign-off's slack check was run on its own on round 1's database::

  figures: period_ns=8.333 setup_slack_ns=0.23401 hold_slack_ns=0.081477

and round 2 read that same database at::

  routed: slow setup WNS 0.234 ns, TNS 0.000 ns, 0 endpoints; fast hold WNS 0.081 ns

so the two agree to within 1 ps, well inside the 50 ps asked for. That run also said::

  fail pending/*: nothing fails under the pending row tlde:slack: remove the row

Sign-off
--------

::

  SIGNOFF FAIL tlde (not signed off): 26 passed; failed: slack, record; open: electrical; not applicable: lock, frozen, rebuilt, levels, faults
  figures: bench_list_cycles=13512 synth_cells=61304 die_area_um2=4.4298e+06 core_area_um2=4.3291e+06 cell_area_um2=1.0946e+06 wire_length_um=3.6351e+06 power_mw=56.464 period_ns=8.333 setup_slack_ns=0.23292 hold_slack_ns=0.081475 timed_endpoints=38152

Every check of the layout passes: placement, macros, grid, routing, antenna, IR drop, power, DRC,
LVS, parasitics, corners, clocks, equivalence, crossings, the die-area goal, and the gate-level
and RTL function checks with mutants and coverage. Setup and hold are met in both modes. The two
failures are the pending list's own rule, since nothing failed under two of its rows any more::

  fail pending/*: nothing fails under the pending row tlde:slack: remove the row
  fail pending/*: nothing fails under the pending row tlde:record: remove the row

Both rows are removed. ``--record`` wrote runs/signoff.csv, committed from this run. The
electrical check stays open::

  fail slew/func/slow_1p08V_125C: 2 pins over; worst store/_0826_/C 2.583 ns (at most 2.507), combiner/_1384_/Y 2.58 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst fanout23145/X 328.4 fF (at most 300)
  fail capacitance/shift/slow_1p08V_125C: 3 pins over; worst scan_in_gate_1/X 382 fF (at most 300), scan_in_gate_4/X 378.6 fF (at most 300)

The slew and capacitance pins in func are on nets that the second round changed and timed from
placement estimates. The scan inputs' AND gates are constant in func, where the stage repairs, so
only shift sees their wires. The repair stage now keeps a 10% margin on both limits and repairs in
shift too (commit 780fb08), which has not been through a whole run. The wells deck's report holds
one NW.b1 marker at the east edge of store slot 1, in the corner below the gap between the backs of
slots 1 and 2, where a row took a cell and fill 0.3 um from the stack. Sign-off's DRC check passed
with it, and the gap's keep-out now covers that corner anyway (commit 4446062).

One mutant survives without failing the mutants check: ``peaks.taps_passed[1]`` stuck at 0 in
the compare ``taps_passed != 1024`` of the peak search. The count stops at 1,024, and the mutant
only differs from the design at 1,026, so no input can tell them apart, and no test was added.

Own scripts
-----------

The clock report on sign-off's slow SPEF of the final database::

  7266 flip-flops, 327 clock gates, flip-flop mean 2.228 ns
  insertion delay, max                            2.428         <= 2.7  PASS
  skew                                            0.499         <= 0.6  PASS
  SRAM arrival spread                             0.099         <= 0.1  PASS

The SRAM pins lie 1.167 to 1.266 ns ahead of the flop mean. Against r15 the insertion delay fell
by 0.26 ns: the SRAM branch now reaches its pins at about 0.95 ns instead of 1.35, so the trunk
carries three delay buffers instead of four for the offset, and the region alignment took one
buffer (lower west) instead of three. The aim of 2.4 ns is missed by 0.028 ns. The same tree with
sign-off's extraction of the kit update's rules (10% more wire capacitance on Metal1 to Metal5)
reads 2.496 ns of insertion delay, 0.514 ns of skew and 0.107 ns of SRAM spread, so the wire load
of the ECO adds 0.068 ns and 0.015 ns, and both ECO targets still hold.

The floorplan check on the final database: die 4,429,832 um2 inside the goal, utilization 53.0%
(1.095 mm2 of cells and 1.203 mm2 of macros), macros, halos, channel rows, pins, layers, chains
and no banned cell all pass. The port-register rule of that commit found only 1 of the 41
demodulator registers and 33 of the 81 register-port registers, since it followed buffers but
not the hold delay cells that now stand between those ports and their registers; with the rule
following them (commit 780fb08) all 187 are found and all lie within 50 um of their edge.

The scan shift simulation and the four-state run passed on the final database::

  SCAN SHIFT PASS: 8 chains, lengths 135 1038 1038 1038 1038 1038 1038 1038, 4096 bits checked
  FOUR-STATE PASS

``make signoff`` ended with an error because sign-off's verdict was FAIL; every one of our own
scripts passed.

.. list-table::
   :header-rows: 1

   * - figure
     - r15
     - r17
   * - core (um)
     - 2,381 x 1,587
     - 2,550.72 x 1,700.4
   * - utilization, routed
     - 60.8%
     - 53.0%
   * - cells after synthesis
     - 61,730
     - 61,304
   * - setup WNS, slow corner (sign-off)
     - -0.323 ns
     - +0.233 ns
   * - hold WNS, fast corner (sign-off)
     - +0.077 ns
     - +0.081 ns
   * - slew, capacitance pins over (sign-off)
     - 12, 3
     - 2, 4
   * - insertion delay, skew (our clock report)
     - 2.687, 0.706 ns
     - 2.428, 0.499 ns
   * - SRAM pins ahead of the flop mean
     - 1.176 to 1.195 ns
     - 1.167 to 1.266 ns
   * - power, sign-off
     - 54.3 mW
     - 56.5 mW
   * - DRC, LVS, antennas
     - pass
     - pass
