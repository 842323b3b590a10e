r28: release 1.3, port closing at reset on release 1.1's spare gates
=====================================================================

Release 1.3 mends two faults of release 1.2. A clk_cfg reset that asserts at the edge at which a
read completes let ``cfg_rdata`` take the read value while ``cfg_ack`` was cleared at once, so the
processor saw the data change with no acknowledge. ``dm_ready`` and ``res_valid`` could rise at the
edge at which their own reset asserts, a pulse between two edges. Each reset synchronizer's middle
stage, low in the cycle before its output falls, now holds those loads (``eco/rtl.patch``,
Specification, Resets). The change is made on release 1.1's spare gates together with release
1.2's, so release 1.3 is release 1.1's layout with one metal-only ECO. The clock report, which
timed the tree with the installed kit's rules when it was given no SPEF, now extracts with the
updated kit.

The unit tests of the register port, the combiner and the result stream in ``eco/tests.patch``
meet each port with its reset at every clock phase around a transfer. On the patched copy with the
three gating terms taken out they fail as expected::

  CHECK rdata_hold FAIL: cfg_rdata changed from 544c020c to 3636d66f with cfg_ack low
  CHECK ack_pulse FAIL: cfg_ack rose and fell with no clk_cfg edge between
  BENCH FAIL dm_ready rose and fell with no clk_dsp edge between, at 1198591713 ps
  ERROR: res_valid rose and fell with no clk_dsp edge between, at 415854099 ps

and with the mend they pass (reads met by a clk_cfg reset: 33 abandoned, 22 completed, 5 at the
edge of the port reset; 2 dm_ready and 4 res_valid edges per depth where the port reset meets a
rise).

Build
-----

The machine was new, so ``make final`` rebuilt release 1.1 from an empty build folder at 8
threads, from 03:52 to 05:01 UTC on 2026-12-25, at commit 83176a3 (release 1.1's flow inputs are
unchanged since release 1.1). Its synthesized netlist has sha256 83a63d47... and its final DEF
c9d1d6bd... (``sha256sum build/flow/1_synth.v build/flow/6_final.def``). ``make signoff`` then
ran at commit 6157acc from 05:37.

ECO stage
---------

The first build of the stage gave the two clk_dsp gates the synchronizer's flop itself as their
driver. Its net ran 2.7 mm from the south edge to both far flops, with 2.06 ns of slew and 0.33 pF
(limits 0.80 ns and 0.30 pF), and a Metal4 antenna ratio of 767 (limit 200) at the ``res_valid``
gate, where a Metal5 jog between two Metal4 tracks left a 925 um Metal4 branch on the gate alone.
Sign-off's antenna check failed it (``signoff run --only antenna``) and that ``make signoff`` was
stopped. A trial with a spare buffer every 400 um left Metal2 ratios of 264 and 238 at buffer and
nand inputs. The stage now drives the middle stage through a spare buffer beside the synchronizer
and chains of spare inverters, one about every 400 um and the last beside the gate, in even
numbers. An inverter's input has 0.4836 um2 of gate area against a buffer's 0.2132 um2. From
``build/eco/reports/eco_changes.txt`` (pin lines left out)::

  register port
    acknowledge port/acknowledge_sync: 34 complete terms, capture port/_121_
  spare spare_05_nand2_0 (sg13g2_nand2_1), cluster 05, 184 um from (1387.2, 75.6)
  spare spare_05_inv_0 (sg13g2_inv_2), cluster 05, 14 um from (1505.8, 130.4)
  spare spare_04_buf_0 (sg13g2_buf_2), cluster 04, 99 um from (1248.7, 39.7)
  dm_ready
    combiner/dm_ready$_DFF_PN0_ (sg13g2_sdfrbpq_2), next state combiner/net10598
  spare spare_18_nand2_0, spare_18_inv_0, then inverters in clusters 03, 12, 11, 10, 19, 18
  res_valid
    stream/res_valid$_DFFE_PN0P_ (sg13g2_sdfrbpq_1), next state stream/_0018_
  spare spare_37_nand2_0, spare_37_inv_0, then inverters in clusters 13, 27, 32, 37
  spares used: 25
  nets rerouted: 59
  detailed route: 225 s
  routing DRC 0, antenna nets 0

Release 1.2's part of the stage made the same connections on the same 8 spares as in run r27. The
acknowledge's scan data-in (``port/held_data[16]``'s SCD) stays on the flop's own output, so the
chains are unchanged. The stage's DEF was identical to that of a trial run of the same script
beforehand (same threads). The wiring report::

  nets before 58229, after 58254
  rerouted by the ECO stage: 59
  new nets among them: 25
  rerouted by the detailed router, not touched by the stage: 8 (combiner/net12104, combiner/net12569,
    engine/_148_, list_level_g2\[23\], peaks/_0195_, peaks/list_g2/_0534_, peaks/list_g2/_1888_,
    stream/_1955_)
  wiring changed in all: 67
  eco wiring check passed

An extraction of the stage's database with the updated rules and sign-off's slow spread found no
pin over the slew or capacitance limits; the new nets' worst slew is 0.35 ns. The stage's own
timing, worst path through each new gate:

.. list-table::
   :header-rows: 1

   * - spares
     - func setup, slow
     - func hold, fast
   * - ``spare_05_nand2_0``, ``spare_05_inv_0`` (register port)
     - +17.127 ns
     - +0.411 ns
   * - ``spare_04_buf_0`` and the inverter chains
     - +5.405 ns
     - +0.642 ns
   * - ``spare_18_nand2_0`` (``dm_ready``)
     - +0.515 ns
     - +0.448 ns
   * - ``spare_37_nand2_0`` (``res_valid``)
     - +3.404 ns
     - +0.452 ns
   * - worst of the mode
     - +0.220 ns
     - +0.083 ns

Shift setup is +26.261 ns and shift hold +0.042 ns at the worst path, as in run r27.

The ECO's picture (``build/eco/reports/eco.png``, committed as ``runs/r28_eco.png``) shows the
used spares in red and the cells that they rewire in orange: release 1.2's three groups near the
run engine and the register bank, the register port's pair at the south edge, and the two chains
from the clk_dsp synchronizer west to ``dm_ready`` and north to ``res_valid``.

Sign-off
--------

The two runs started at about 05:44 at 7 threads each, with the views and the patched copy's tests
beside them, and both ended with DRC, ``tlde_eco`` at 06:25 and ``tlde`` at 06:30 (DRC 2,507 and
2,827 s)::

  signoff run signoff/tlde_eco.toml --record -j 7
  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  antenna      1 of 1 items passed
  PASS  equiv        6 of 6 items passed
  PASS  frozen       7 of 7 items passed
  PASS  mutants      2 of 2 items passed
  PASS  drc          3 of 3 items passed, 2507 s
  ...
  figures: bench_list_cycles=13596 synth_cells=44294 die_area_um2=4.1085e+06 core_area_um2=4.0193e+06
           cell_area_um2=8.9986e+05 wire_length_um=3.0176e+06 power_mw=46.142 period_ns=8.333
           setup_slack_ns=0.22012 hold_slack_ns=0.028404 timed_endpoints=31598 exceptions=14
           excepted_endpoints=3696 max_delays_ns=68.333
  SIGNOFF PASS tlde_eco: 30 passed; not applicable: rebuilt, levels, faults, record

  signoff run signoff/tlde.toml --record -j 7
  PASS  drc          3 of 3 items passed, 2827 s
  ...
  SIGNOFF PASS tlde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The equivalence check proved 100 of 100 outputs of the ECO netlist equal to the patched RTL's
synthesis. The frozen check found 0 changes in ports, placement, base layers, clock tree, pins, pin
order and outline, with cells_added 3 (the three tie cells, as in run r27), no cell removed,
resized or moved, and nets_rerouted 67, the wiring report's figure. The mutant draw on the patched
copy caught 30 of 30 over all modules and 18 of 20 in control logic; the two survivors (91 in the
interpolator, 103 in the TxID ring's gate term) are listed in doc/design_review.rst, and no mutant
fell in the port closing.

runs/signoff.csv: ``tlde``'s rows are unchanged from runs r25 and r27 digit for digit, so the
rebuild of release 1.1 from an empty build on a new machine gave the same figures. ``tlde_eco``'s
rows are release 1.3's (commit cb3e424, which adds only the record).

Own scripts
-----------

``make signoff`` ran these after both sign-offs, each on both final databases, and ended with
status 0:

* clock report on sign-off's slow SPEF: insertion mean 2.230 ns and max 2.451 ns on both, skew
  0.526 ns on 1.1 and 0.522 ns on the ECO, SRAM clock pins 1.172 to 1.213 ns ahead of the flop
  mean, spread 0.042 ns, all pass;
* floorplan check: all pass on both, utilization 52.3%, 780 spare gates in 52 clusters, chains of
  135, 6 x 831 and 832 flops; on the ECO database, with the stage's log, 25 of 780 spares used,
  each input driven and output loaded, 755 left, no unused spare output connected;
* scan shift simulation through all 8 chains of both netlists: pass, 4,096 bits checked each;
* four-state reset simulation of release 1.1's RTL and of the patched copy: pass.

Both sets of views were built and checked while the sign-offs ran; the ECO's ``tlde.lef`` and
``pins.txt`` are identical to 1.1's. The ECO's SDC name ``combiner/prbs[1]$_DFFE_PN1P_/CLK`` at
2.135 ns as the clk_dsp reference, 1 ps later than 1.1's. The patched copy's unit tests and its
60 model tests passed (``build/signoff/eco_units.log``).

The clock report itself was run without ``CLOCK_SPEF`` on release 1.1's final database, as
``make clock-report`` runs it: with the updated rules and the slow spread it gives 2.451 ns, 2.230
ns mean and 0.526 ns skew, the same as on sign-off's SPEF, where the installed rules had given
2.323, 2.120 and 0.490. On ``4_cts.odb`` the flow's estimates give 2.384 ns against 2.312 before.
It fails with an empty ``KIT_DIR`` (no updated rules) and with ``CLOCK_INSERTION_MAX`` below the
figure.

Release 1.2 and release 1.3
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (``tlde_eco``, r27)
     - release 1.3 (``tlde_eco``, r28)
   * - spare gates used, left
     - 8, 772
     - 25, 755
   * - nets rerouted (stage, with the router's neighbours)
     - 23, 28
     - 59, 67
   * - synthesized cells of the patched RTL (sign-off)
     - 44,485
     - 44,294
   * - setup, slow corner, func and shift (sign-off)
     - +0.220 ns, +28.529 ns
     - +0.220 ns, +28.534 ns
   * - hold, fast corner, func and shift (sign-off)
     - +0.083170 ns, +0.028351 ns
     - +0.083153 ns, +0.028404 ns
   * - clk_dsp insertion, skew (clock report on sign-off's slow SPEF)
     - 2.451 ns, 0.527 ns
     - 2.451 ns, 0.522 ns
   * - power, wire length (sign-off)
     - 46.140 mW, 3.01364 m
     - 46.142 mW, 3.01764 m
   * - a read completing at the edge of a clk_cfg reset
     - ``cfg_rdata`` changes with ``cfg_ack`` never seen high
     - not acknowledged, ``cfg_rdata`` kept
   * - ``dm_ready``, ``res_valid``, ``cfg_ack`` at the edge of their reset
     - can rise and fall within one step
     - take 0

Release 1.1 (``tlde``) gave the figures of runs r25 and r27 again.

Release bars
------------

With the record committed (commit cb3e424, which adds only runs/signoff.csv to 6157acc), ``make
release`` ran on the same databases, both configurations side by side at 7 threads each, from
06:40 to 07:02 UTC. The documents were being brought up to date in the same checkout meanwhile,
and no input of the layout, the RTL, the tests or the configurations changed::

  signoff run signoff/tlde.toml --release -j 7
  PASS  drc          3 of 3 items passed, 761 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS tlde: 30 passed; not applicable: frozen, rebuilt, levels, faults

  signoff run signoff/tlde_eco.toml --release -j 7
  PASS  drc          3 of 3 items passed, 786 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS tlde_eco: 31 passed; not applicable: rebuilt, levels, faults

This is release 1.3: ``tlde`` (release 1.1, rebuilt) and ``tlde_eco`` (the ECO) at commit cb3e424.

Not checked
-----------

The patched unit tests were not run on the ECO netlist; its function rests on sign-off's
equivalence proof, and the locked top-level testbench, which sign-off's gate simulation runs on
it, does not reach the reset phases that the mend changes. The stopped first ``make signoff``
produced no record. A clean checkout was not used for this run: ``make final`` ran in the landed
checkout of 83176a3 with an empty build folder, and ``make signoff`` at 6157acc's content.
