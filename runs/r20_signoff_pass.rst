r20: make signoff from a clean checkout, SIGNOFF PASS for tlde and tlde_eco
===========================================================================

``make signoff`` ran from a fresh clone of commit 6855daa with an empty build folder: synthesis,
floorplan, placement, tree, routing, two repair rounds timed from sign-off's extraction, GDS and
the hand-off views of the frozen design; then the kit-update ECO from that final database, beside
the frozen design's sign-off, and the ECO's views. Nothing was pulled into the checkout during the
build. Against r17 the repair stage and the ECO keep 10% of the slew and capacitance limits in
hand and put a drive buffer at every net above 90% of either limit, in func and in shift (commits
780fb08 and 283b538), and the keep-outs of the gaps between stacked macro backs reach across the
side halo (commit 4446062).

The run was started as ``make signoff SIGNOFF_FLAGS="--record --release"``. The sign-off command
refused that combination::

  SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

so both sign-offs of that make ended at once, and the clock report and the ECO check, which read
the sign-off SPEF, failed for want of it. The floorplan check, the scan shift simulation, the
four-state run, the ECO and both sets of views completed inside the make. The two sign-offs were
then run by hand in the same checkout on the same databases with the command lines that
``make signoff`` uses by default (``--record``), and our clock report and ECO check after them.
The Makefile now gives the release bars a target of their own (``make release``, commit 9f78166).
The make also showed a race: ``make eco-check`` ran beside ``make views-eco`` and both stamped the
ECO stages (``mv: cannot stat .../eco2.hash.new``); eco-check now waits for the views (commit
f886543).

Frozen design
-------------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - placement
     - 187 pin registers held at their pins; chains of 135 and 7 x 1,038 flops
   * - tree (placement estimates)
     - mean 2.238, max 2.442, skew 0.432 ns, SRAM offset 1.175 ns; setup +0.142, hold +0.026 ns
   * - global route
     - after repair -0.096 ns (estimates)
   * - repair round 1, start (sign-off's extraction of ``5_route``)
     - setup +0.136 ns, hold +0.026 ns
   * - repair round 1
     - 166 macro-input buffers, 49 drive buffers, 8 port buffers, 315 cells changed, 279 nets rerouted, 2 antenna rounds
   * - repair round 2, start (sign-off's extraction of ``5_3_repair``)
     - setup +0.136 ns, hold +0.081 ns
   * - repair round 2
     - 3 macro-input buffers, 6 drive buffers, 20 cells changed, 20 nets rerouted, 1 antenna round; no slew, capacitance or fanout violator

Sign-off (``signoff run signoff/tlde.toml --record -j 7``)::

  SIGNOFF PASS tlde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: bench_list_cycles=13512 synth_cells=61304 die_area_um2=4.4298e+06 core_area_um2=4.3291e+06 cell_area_um2=1.0967e+06 wire_length_um=3.6523e+06 power_mw=56.918 period_ns=8.333 setup_slack_ns=0.1358 hold_slack_ns=0.08104 timed_endpoints=38152 exceptions=14 excepted_endpoints=3148 max_delays_ns=68.333

Electrical passes (19 of 19 items); DRC, LVS, antennas, IR drop, power, the die-area goal, the
gate-level and RTL function checks, mutants and coverage pass. The repair round's figure at the
start of round 2 (+0.136 ns) and sign-off's slack of the final database (+0.1358 ns) agree.

Our own scripts on the final database::

  7266 flip-flops, 327 clock gates, flip-flop mean 2.338 ns
  insertion delay, max                            2.573         <= 2.7  PASS
  skew                                            0.472         <= 0.6  PASS
  SRAM arrival spread                             0.099         <= 0.1  PASS
  check_floorplan: all passed   (die 4,429,832 um2, utilization 53.0%)
  SCAN SHIFT PASS: 8 chains, lengths 135 1038 1038 1038 1038 1038 1038 1038, 4096 bits checked
  FOUR-STATE PASS

The SRAM pins lie 1.237 to 1.337 ns ahead of the flop mean. Two aims are missed, both inside
their limits: insertion delay 2.573 ns against the 2.4 ns aim (r17: 2.428 ns; the gap keep-outs
moved the placement, and the tree's own estimate rose from 2.359 to 2.442 ns), and setup +0.136 ns
against the +0.15 ns aim. Neither was worked further in this run.

ECO on r20's frozen database
----------------------------

.. list-table::
   :header-rows: 1

   * - pass
     - figure
   * - pass 1, start (updated rules)
     - setup -0.418 ns, TNS -1.126 ns, 14 endpoints; hold +0.080 ns
   * - pass 1
     - 17 macro-input buffers, 9 drive buffers (2 more in shift), 40 cells changed, 48 nets rerouted; extracted +0.169 ns
   * - pass 2
     - 5 drive buffers, 7 cells changed; extracted +0.169 ns, no slew or capacitance violator

Sign-off (``signoff run signoff/tlde_eco.toml --record -j 6``)::

  SIGNOFF PASS tlde_eco: 30 passed; not applicable: rebuilt, levels, faults, record

with setup +0.169 ns, hold +0.080 ns and power 57.4 mW (runs/signoff.csv). Our ECO check::

  PASS  no instance of a banned cell (0 found)
  PASS  8 SRAMs keep master, place, orientation and status (0 changed)
  PASS  block pins unchanged (283 shapes frozen, 283 now)
  PASS  power grid unchanged (76724 shapes frozen, 76724 now)
  PASS  71 of 72169 standard cells added, removed or resized, 0.10% (at most 8%): 60 added, 0 removed, 11 resized
  PASS  clk_dsp insertion delay 2.644 ns (at most 2.7)
  PASS  clk_dsp skew 0.487 ns (at most 0.6)

The views of both databases were built, and their check passed.

.. list-table::
   :header-rows: 1

   * - figure
     - r17
     - r20 frozen
     - r20 ECO
   * - setup WNS, slow corner (sign-off)
     - +0.233 ns
     - +0.136 ns
     - +0.169 ns (updated rules)
   * - hold WNS, fast corner (sign-off)
     - +0.081 ns
     - +0.081 ns
     - +0.080 ns
   * - slew, capacitance pins over (sign-off)
     - 2, 4
     - 0, 0
     - 0, 0
   * - insertion delay, skew (our clock report)
     - 2.428, 0.499 ns
     - 2.573, 0.472 ns
     - 2.644, 0.487 ns
   * - power (sign-off)
     - 56.5 mW
     - 56.9 mW
     - 57.4 mW
   * - verdict
     - SIGNOFF FAIL
     - SIGNOFF PASS
     - SIGNOFF PASS

Release bars
------------

After the record was committed (commit eba9c33), the checkout was brought to that commit, which
differs from 6855daa only in the Makefile (the release target and the eco-check order), two
documentation files (the specification and eco/README.rst), the routed picture and runs/signoff.csv, and ``signoff run --release`` ran on both databases (``-j 6`` each,
side by side)::

  SIGNOFF PASS tlde: 30 passed; not applicable: frozen, rebuilt, levels, faults
  SIGNOFF PASS tlde_eco: 31 passed; not applicable: rebuilt, levels, faults

The record check passed in both (16 of 16 figures within their tolerance of runs/signoff.csv).
This is release 1.0; commit eba9c33 is tagged v1.0.
