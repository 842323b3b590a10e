r26: release 1.2 ECO on release 1.1's final database, scratch sign-off
======================================================================

The release 1.2 change (``DROP_COUNT`` and ``OVERRUN_COUNT`` wrap, ``ID`` version 2) was made on
the final database of run r25 (release 1.1, built by ``make signoff`` from a clean checkout of
97790ec), with the stage and configuration of commit 88a14b2. The flow folder of r25 was copied
into the working build, where make found every 1.1 stage up to date from its content stamps. Then
``make eco-source eco-synth eco`` and ``signoff run signoff/tlde_eco.toml -j 8`` ran by hand,
without ``--record``. This is a scratch run. The release run is ``make signoff`` from a clean
checkout, which builds 1.1 again and applies the same stage.

ECO stage
---------

The patched RTL synthesized to 47,164 cells with ABC's buffers and 44,493 without, in two minutes
(44,485 as sign-off counts them; release 1.1 has 44,549 and 44,541). Sign-off's equivalence check
proved the patch on the unrouted ECO netlist first (6 of 6 items, 43 s), and the stage then routed
it. From ``build/eco/reports/eco_changes.txt``::

  drop_count
    bit 15: engine/_412_ (sg13g2_nor2_1) after engine/_411_ (sg13g2_a21oi_1), trigger engine/net12535
    bits 0 to 14: not-all-ones engine/_146_ (2 loads) replaced by the trigger
  spare spare_13_tielo_0 (sg13g2_tielo), cluster 13, 144 um from the pins it joins at (1160.4, 342.1)
  spare spare_13_mux2_0 (sg13g2_mux2_1), cluster 13, 147 um from the pins it joins at (1157.6, 342.1)
  spare spare_13_inv_0 (sg13g2_inv_2), cluster 13, 19 um from the pins it joins at (1255.2, 406.4)
  ...
  ID
    ID select registers/_0216_ from registers/_2013_ (sg13g2_nor2b_2)
    bit 8: registers/_2664_/B takes the select
  spare spare_04_tielo_0 (sg13g2_tielo), cluster 04, 204 um from the pins it joins at (1270.6, 300.5)
    bit 9: registers/_2660_/A reads value registers/_0841_, enable registers/net12197
  spare spare_04_a21o_0 (sg13g2_a21o_1), cluster 04, 54 um from the pins it joins at (1286.9, 122.8)
  spares used: 8 (spare_13_tielo_0, spare_13_mux2_0, spare_13_inv_0, spare_12_tielo_0, ...)
  nets rerouted: 23 (...)
  detailed route: 574 s
  routing DRC 0, antenna nets 0

The stage took 10 minutes at 8 threads, of which detailed routing took 9.6. The routed nets passed
the router's antenna check without diodes. The GDS took 4 minutes, and the stage's own timing
(extraction with sign-off's rules and spread, one mode and corner a session) 5.

Sign-off
--------

``signoff run signoff/tlde_eco.toml -j 8`` took 65 minutes::

  PASS  frozen       7 of 7 items passed
  PASS  equiv        6 of 6 items passed
  PASS  antenna      1 of 1 items passed
  PASS  slack        42 of 42 items passed
  ...
  FAIL  record       8 of 16 items passed, 0 s
          fail synth_cells: 44485, recorded as 61304 (within 1.23e+03)
  figures: bench_list_cycles=13596 synth_cells=44485 die_area_um2=4.1085e+06 core_area_um2=4.0193e+06 cell_area_um2=8.9986e+05 wire_length_um=3.0136e+06 power_mw=46.14 period_ns=8.333 setup_slack_ns=0.22012 hold_slack_ns=0.028351 timed_endpoints=31598 exceptions=14 excepted_endpoints=3696 max_delays_ns=68.333
  SIGNOFF FAIL tlde_eco (not signed off): 30 passed; failed: record; not applicable: rebuilt, levels, faults

Every check but the record passed. The record of ``tlde_eco`` in runs/signoff.csv is still release
1.0's kit-update ECO, so the record check compares this design with that one and fails on eight
figures. ``make signoff`` runs with ``--record`` and replaces those rows. The frozen check found no
change in ports, placement, base layers, clock tree, pins, pin order or outline. Its figures give
28 nets rerouted (our stage destroyed the wires of 23, so the router moved 5 neighbours) and 3
cells added, although its placement and base-layer items show no change and the stage checks that
every instance keeps its master, place, orientation and status (58,751 placed cells before and
after). We have not found which 3 cells that figure counts.

Our own scripts on the ECO database, with sign-off's slow extraction for the clock report:

* clock report: insertion mean 2.230 ns, max 2.451 ns, skew 0.527 ns (1.1: 0.526), SRAM pins 1.172
  to 1.213 ns early, spread 0.042 ns, all pass;
* floorplan check with the ECO's log: all pass, 8 of 780 spare gates used, 772 left;
* scan shift through 8 chains of 135, 6 x 831 and 832 flops: pass, 4,096 bits checked;
* four-state reset simulation of the patched copy: pass.

Changed paths
-------------

Slack at the changed registers' D pins with sign-off's parasitics of each database (func mode):

.. list-table::
   :header-rows: 1

   * - endpoint
     - setup, slow, 1.1 (r25)
     - setup, slow, 1.2
     - hold, fast, 1.1
     - hold, fast, 1.2
   * - ``drop_count[15]``
     - +4.093 ns
     - +4.105 ns
     - +0.265 ns
     - +0.404 ns
   * - ``drop_count[0]``
     - +3.862 ns
     - +3.876 ns
     - +0.296 ns
     - +0.295 ns
   * - ``overrun_count[15]``
     - +4.803 ns
     - +4.805 ns
     - +0.268 ns
     - +0.422 ns
   * - ``overrun_count[0]``
     - +4.490 ns
     - +4.491 ns
     - +0.301 ns
     - +0.301 ns
   * - ``read_data[8]``
     - +1.187 ns
     - +1.186 ns
     - +0.263 ns
     - +0.292 ns
   * - ``read_data[9]``
     - +1.135 ns
     - +0.768 ns
     - +0.292 ns
     - +0.292 ns

The worst setup path into each count comes from the register port's held address through the
clear, so the new bit-15 logic does not set it. The slowest path through a spare is drop_count[0]
to drop_count[15] through the low-bits term, the a21oi and spare_13_mux2_0, at +4.079 ns. The
a21o on ``read_data[9]`` costs that bit 0.367 ns of its margin on the register port's crossing
path (a max delay of one clk_dsp period). The worst paths of the design are those of release 1.1:
setup +0.220 ns and func hold +0.083 ns, shift hold +0.028 ns at the clk_dsp reset synchronizer.

Release 1.1 and 1.2
-------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r25)
     - release 1.2 (r26)
   * - spare gates used, left
     - 0, 780
     - 8, 772
   * - nets rerouted
     -
     - 23 by the stage, 28 in sign-off's count
   * - synthesized cells (sign-off)
     - 44,541
     - 44,485
   * - setup, slow corner, func and shift
     - +0.220 ns, +26.260 ns
     - +0.220 ns, +26.260 ns
   * - hold, fast corner, func and shift
     - +0.083 ns, +0.028 ns
     - +0.083 ns, +0.028 ns
   * - clk_dsp insertion, skew
     - 2.451 ns, 0.526 ns
     - 2.451 ns, 0.527 ns
   * - power
     - 46.139 mW
     - 46.140 mW
   * - wire length
     - 3,011,978 um
     - 3,013,638 um
   * - DRC, LVS, antennas
     - pass
     - pass

Not run here: the hand-off views of the ECO database, the release bars, and a rebuild of 1.1 from a
clean checkout inside the same run. The control unit test was not run on the ECO netlist; the
netlist's function rests on sign-off's equivalence proof and gate simulation of the top-level
testbench.
