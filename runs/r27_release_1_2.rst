r27: make signoff from a clean checkout, release 1.1 rebuilt and the release 1.2 ECO on it
==========================================================================================

``make final`` ran in a fresh clone of commit 9e1d5a6 with an empty build folder at 8 threads,
from 15:50 to 18:14 UTC on 2026-12-24, and the patched copy's synthesis and unit tests ran beside
it. The checkout was then brought to commit dc655de, which changes only the make rules of the
views, the unit tests' place in ``make signoff``, the ECO's wiring report and documents, so make
found every stage of 1.1 up to date from its content stamps; ``make signoff`` ran there from 18:15
to 20:03: the ECO stage on 1.1's final database, its GDS, timing, picture and wiring
report, then both sign-offs side by side with ``--record`` at 7 threads each, both sets of views
and the patched copy's unit and model tests while they ran, and our own scripts on both
databases. ``make signoff`` ended with status 0 after 108 minutes.

Release 1.1 rebuilt
-------------------

The rebuilt release 1.1 is the same layout as run r25's. Its synthesized netlist
(``build/flow/1_synth.v``) and its final DEF (``build/flow/6_final.def``, written beside
``6_final.odb``) are identical byte for byte to r25's, and so are its abstract and slow timing
model (``build/views/tlde.lef``, ``tlde_slow.lib``). The build to GDS took 144 minutes at 8 threads.

Sign-off of ``tlde`` recorded its 14 figures, and runs/signoff.csv's ``tlde`` rows came out exactly
as run r25 recorded them, digit for digit (``git diff`` shows no change in them): synth_cells 44,541, setup
+0.220117 ns, hold +0.028304 ns, power 46.139 mW, wire 3.01198 m, die 4.10846 mm2, 31,598 timed
endpoints, bench 13,596 cycles. That is inside the record's tolerance of r25 with all of it to
spare, and shows that release 1.1 rebuilds from its unchanged inputs.

ECO stage
---------

The patched RTL synthesized to 47,164 cells with ABC's buffers and 44,493 without, a netlist
identical to run r26's. The stage (``flow/eco.tcl``) then found the change by query on 1.1's final
database and made it on 8 spare gates, with the same connections as in r26; its final DEF is
identical to r26's. From ``build/eco/reports/eco_changes.txt``::

  drop_count
    bit 15: engine/_412_ (sg13g2_nor2_1) after engine/_411_ (sg13g2_a21oi_1), trigger engine/net12535
    bits 0 to 14: not-all-ones engine/_146_ (2 loads) replaced by the trigger
  spare spare_13_tielo_0 (sg13g2_tielo), cluster 13, 144 um from the pins it joins at (1160.4, 342.1)
    spare_13_tielo_0/L_LO: unconnected -> eco_drop_count_tie_low
  spare spare_13_mux2_0 (sg13g2_mux2_1), cluster 13, 147 um from the pins it joins at (1157.6, 342.1)
  spare spare_13_inv_0 (sg13g2_inv_2), cluster 13, 19 um from the pins it joins at (1255.2, 406.4)
  overrun_count
    bit 15: engine/_431_ (sg13g2_nor2_1) after engine/_430_ (sg13g2_a21oi_1), trigger engine/net12102
    bits 0 to 14: not-all-ones engine/_227_ (2 loads) replaced by the trigger
  spare spare_12_tielo_0, spare_12_mux2_0, spare_12_inv_0 (cluster 12)
  ID
    ID select registers/_0216_ from registers/_2013_ (sg13g2_nor2b_2)
    bit 8: registers/_2664_/B takes the select
  spare spare_04_tielo_0 (sg13g2_tielo), cluster 04, 204 um from the pins it joins at (1270.6, 300.5)
    bit 9: registers/_2660_/A reads value registers/_0841_, enable registers/net12197
  spare spare_04_a21o_0 (sg13g2_a21o_1), cluster 04, 54 um from the pins it joins at (1286.9, 122.8)
  spares used: 8 (spare_13_tielo_0, spare_13_mux2_0, spare_13_inv_0, spare_12_tielo_0, spare_12_mux2_0,
                  spare_12_inv_0, spare_04_tielo_0, spare_04_a21o_0)
  nets rerouted: 23
  detailed route: 499 s
  routing DRC 0, antenna nets 0

(Lines shortened; the log lists every pin it changes.) The stage took 9 minutes at 8 threads and
ran no antenna repair; the routed nets passed the router's antenna check without diodes.

The wiring report (``make eco-wiring``, ``build/eco/reports/eco_wiring.txt``) compares 1.1's
final DEF with the ECO's net by net::

  nets before 58229, after 58237
  rerouted by the ECO stage: 23 (...)
  new nets among them: 8
  rerouted by the detailed router, not touched by the stage: 5 (engine/_148_, list_level_g2\[23\],
    peaks/_0195_, peaks/list_g2/_0534_, peaks/list_g2/_1888_)
  wiring changed in all: 28
  name escaping only: 0 ()
  eco wiring check passed

So 28 nets have new wiring: the stage's 23 and 5 neighbours whose routes the detailed router
changed while it routed the stage's nets. That is sign-off's figure ``nets_rerouted`` = 28.

Sign-off
--------

The two runs started at 18:32 at 7 threads each, with the views and the unit tests beside them.
``tlde_eco`` ended at 19:44 and ``tlde`` at 19:51 (DRC took 75 and 80 minutes)::

  signoff run signoff/tlde_eco.toml --record -j 7
  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  slack        42 of 42 items passed
  PASS  antenna      1 of 1 items passed
  PASS  drc          3 of 3 items passed, 4517 s
  PASS  lvs          11 of 11 items passed
  PASS  gatesim      22 of 22 items passed
  PASS  mutants      2 of 2 items passed
  ...
  N/A   record       14 figures were written to runs/signoff.csv, not compared
  figures: bench_list_cycles=13596 synth_cells=44485 die_area_um2=4.1085e+06 core_area_um2=4.0193e+06
           cell_area_um2=8.9986e+05 wire_length_um=3.0136e+06 power_mw=46.14 period_ns=8.333
           setup_slack_ns=0.22012 hold_slack_ns=0.028351 timed_endpoints=31598 exceptions=14
           excepted_endpoints=3696 max_delays_ns=68.333
  SIGNOFF PASS tlde_eco: 30 passed; not applicable: rebuilt, levels, faults, record

  signoff run signoff/tlde.toml --record -j 7
  PASS  drc          3 of 3 items passed, 4786 s
  ...
  figures: bench_list_cycles=13596 synth_cells=44541 die_area_um2=4.1085e+06 core_area_um2=4.0193e+06
           cell_area_um2=8.9986e+05 wire_length_um=3.012e+06 power_mw=46.139 period_ns=8.333
           setup_slack_ns=0.22012 hold_slack_ns=0.028304 timed_endpoints=31598 exceptions=14
           excepted_endpoints=3696 max_delays_ns=68.333
  SIGNOFF PASS tlde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant draws of both left the three survivors listed in doc/design_review.rst (11 in the peak
search's tap counter, 91 in the interpolator, 103 in the TxID ring's gate term).

Sign-off's frozen check on ``tlde_eco`` found no change in ports, placement, base layers, clock
tree, pins, pin order or outline against 1.1's final database. Its figures give 0 cells removed,
resized or moved, 28 nets rerouted (above) and 3 cells added. The 3 are most likely the three spare
tie cells: they are the only used spares that had no connection at all in 1.1 (the stage's log
reads ``L_LO: unconnected``; sign-off's netlist of the start database writes
``sg13g2_tielo spare_13_tielo_0 ();``) and the only instances whose netlist line goes from no
connection to one. The placement and base-layer items, which compare every instance's master,
place and orientation, find no change. This is read from the two netlists and the stage's log,
not from the sign-off command's own account of the figure.

Both sign-offs ran with ``--record``, side by side, and each wrote its rows of runs/signoff.csv.
Afterwards the file held both configurations' 14 rows each: ``tlde``'s as r25's, and ``tlde_eco``'s
now release 1.2's in place of release 1.0's kit-update ECO. The two runs ended 7 minutes apart,
so this shows that one recording run keeps the other's rows; two that end in the same moment
were not tried.

Release bars
------------

After the record was committed (commit 474f5d4, which adds only runs/signoff.csv to dc655de), the
same checkout was brought to that commit and ``make release`` ran there on the same databases,
both configurations side by side at 7 threads each, from 19:51 to 20:31 UTC::

  signoff run signoff/tlde.toml --release -j 7
  PASS  drc          3 of 3 items passed, 1526 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS tlde: 30 passed; not applicable: frozen, rebuilt, levels, faults

  signoff run signoff/tlde_eco.toml --release -j 7
  PASS  drc          3 of 3 items passed, 1790 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS tlde_eco: 31 passed; not applicable: rebuilt, levels, faults

This is release 1.2: ``tlde`` (release 1.1, rebuilt) and ``tlde_eco`` (the ECO) at commit 474f5d4.
Our own scripts below were still running when the release bars started, and ended at 20:03.

Own scripts
-----------

``make signoff`` ran these after both sign-offs, each on both final databases, with the slow SPEF
of that database's own sign-off for the clock report:

* clock report (``build/flow/reports/clock_report.log``, ``build/eco/reports/clock_report.log``):
  insertion mean 2.230 ns and max 2.451 ns on both, skew 0.526 ns on 1.1 and 0.527 ns on the ECO,
  SRAM clock pins 1.172 to 1.213 ns ahead of the flop mean, spread 0.042 ns, all pass;
* floorplan check: all pass on both, utilization 52.3%, 780 spare gates in 52 clusters, chains of
  135, 6 x 831 and 832 flops; on the ECO database, with the stage's log, 8 of 780 spares used,
  each input driven and output loaded, 772 left, no unused spare output connected;
* scan shift simulation through all 8 chains of both netlists: pass, 4,096 bits checked each;
* four-state reset simulation of release 1.1's RTL and of the patched copy: pass.

The views of both databases were built while the sign-offs ran (``build/signoff/views.log``): each
set's check passed, each corner's timing model agreed with its block, both SDC stood alone with
every port's signed-off slack, and the ECO's ``tlde.lef`` and ``pins.txt`` were identical to
1.1's (``build/views_eco/compare.log``: 0 lines differ in each). The patched copy's unit tests
(transform, front end, lists at each depth, control) and its model tests passed
(``build/signoff/eco_units.log``).

ECO timing
----------

The stage's own timing (``build/eco/reports/eco_timing.txt``: extraction with sign-off's rules
and corner spread, one mode and corner a session) is identical to run r26's. Slack through each
used spare, worst path:

.. list-table::
   :header-rows: 1

   * - spare
     - func setup, slow
     - func hold, fast
     - shift setup, slow
     - shift hold, fast
   * - ``spare_13_mux2_0`` (drop_count bit 15)
     - +4.079 ns
     - +0.404 ns
     - +35.746 ns
     - +0.404 ns
   * - ``spare_13_inv_0``
     - +6.587 ns
     - +0.404 ns
     - +38.254 ns
     - +0.404 ns
   * - ``spare_12_mux2_0`` (overrun_count bit 15)
     - +3.866 ns
     - +0.422 ns
     - +35.533 ns
     - +0.422 ns
   * - ``spare_12_inv_0``
     - +6.520 ns
     - +0.422 ns
     - +38.187 ns
     - +0.422 ns
   * - ``spare_04_a21o_0`` (ID bit 9)
     - +0.768 ns
     - +0.547 ns
     - +32.435 ns
     - +0.547 ns
   * - worst of the mode
     - +0.220 ns
     - +0.083 ns
     - +26.256 ns
     - +0.042 ns

The stage reads shift hold as +0.042 ns where sign-off reads +0.028 ns at the same path (the
clk_dsp reset synchronizer, release 1.1's worst hold); its extraction is its own, and the sign-off
figure is the one that counts. No used spare is on a worst path of any mode.

Release 1.1 and release 1.2
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``tlde``, r27)
     - release 1.2 (``tlde_eco``, r27)
   * - spare gates used, left
     - 0, 780
     - 8, 772
   * - cells added, removed, moved, resized
     - (the starting database)
     - none (the stage's instance check; sign-off's placement and base-layer items)
   * - nets rerouted
     - (the starting database)
     - 23 by the stage, 28 with the router's neighbours (wiring report, sign-off)
   * - synthesized cells (sign-off)
     - 44,541
     - 44,485
   * - setup, slow corner, func and shift (sign-off)
     - +0.220 ns, +28.529 ns
     - +0.220 ns, +28.529 ns
   * - hold, fast corner, func and shift (sign-off)
     - +0.083203 ns, +0.028304 ns
     - +0.083170 ns, +0.028351 ns
   * - output hold, fast corner, func (sign-off)
     - +0.096420 ns
     - +0.096419 ns
   * - clk_dsp insertion, skew (clock report on sign-off's slow SPEF)
     - 2.451 ns (mean 2.230), 0.526 ns
     - 2.451 ns (mean 2.230), 0.527 ns
   * - SRAM clock pins, spread
     - 1.172 to 1.213 ns early, 0.042 ns
     - 1.172 to 1.213 ns early, 0.042 ns
   * - power (sign-off)
     - 46.139 mW
     - 46.140 mW
   * - wire length (sign-off)
     - 3.01198 m
     - 3.01364 m
   * - die area
     - 4.108 mm2
     - 4.108 mm2
   * - scan chains, shift simulation
     - 135 + 6 x 831 + 832 flops, 4,096 bits, pass
     - the same chains, 4,096 bits, pass
   * - DRC, LVS, antennas
     - pass
     - pass
   * - verdict
     - SIGNOFF PASS
     - SIGNOFF PASS

Layout
------

The ECO's picture of this run (``build/eco/reports/eco.png``: the used spares, the cells that they
join and their connections, on 1.1's placement) is identical byte for byte to run r26's, which is
committed as ``runs/r26_eco.png``; it is not committed again.
