r22: spare cells and an outline that follows the core size (release 1.0's netlist)
==================================================================================

Release 1.0 had no spare cells, so a functional fix after tape-out could not be made in metal alone,
and its floorplan scripts and floorplan check were written for one core of 2,550.72 x 1,700.4 um:
the macro positions, the region bounds, the pin ranges and the channel row counts were all typed in.
Release 1.1 will be 15 to 20% smaller, so every one of those figures would have had to be redrawn by
hand.

The core width and height are now set once in ``flow/floorplan.tcl``, at the release 1.1 figures of
2,455.68 x 1,636.74 um (2.13 mm2 of routed cells and macros at 53%, 3:2, on the site grid). The macro
stacks are built from the north edge down, flush with the west and east edges, with their channels
and back gaps as before. The keep-outs follow the macros, the pin ranges follow the stack edges
(rounded inwards to 10 um), and the floorplan check computes its macro positions, regions, pin
ranges and whole channel rows from the same two figures. ``flow/spares.tcl``, sourced in the
placement stage after the placement repairs and before detailed placement, adds 52 clusters of
15 spare gates on a 280 um lattice, each with its own hold ties.

This run took release 1.0's synthesized netlist (61,304 cells) through floorplan, placement and the
placement report at 4 threads on the new core, and a copy of the same flow with only the two core
figures set back to 2,550.72 x 1,700.4 um through the floorplan. Release 1.0's flow on the old core is the
reference.

Old core
--------

With the old figures, the floorplan database equals release 1.0's in die and core, all eight macro
positions, orientations and status, all 18 keep-outs, all 449 rows and the position of every one of
the 217 pins (a dump of both databases compared without a difference). The log lines are the same::

  banks/bank_g1_p1/macro                           R0     1865.23   1480.63
  [INFO PPL-0067] Restrict pins [ res_data[0] ... ] to region 830.00u-1840.00u at the TOP edge.
  [INFO PPL-0067] Restrict pins [ dm_carrier[0] ... ] to region 30.00u-670.00u at the LEFT edge.

New core
--------

::

  [INFO IFP-0100] Die BBox:  (  0.000  0.000 ) ( 2475.840 1659.420 ) um
  banks/bank_g2_p0/macro                           MX     1770.19    487.66
  spare cells: 780 in 52 clusters on a 280 um lattice, 1.12% of 69667 cells; 208 hold ties
  slow corner setup: WNS 0.328 ns, TNS 0.000 ns; fast corner hold: WNS -0.273 ns

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 flow, old core
     - this flow, 1.1 core
   * - core (um)
     - 2,550.72 x 1,700.4
     - 2,455.68 x 1,636.74
   * - die (um2)
     - 4,429,832
     - 4,108,458
   * - standard cells, spares included
     - 69,608
     - 70,655
   * - spare gates, clusters, hold ties
     - none
     - 780, 52, 208
   * - standard-cell area (um2)
     - 1,018,896
     - 1,033,894
   * - utilization before the tree and repairs
     - 51.2%
     - 55.7%
   * - rows in the channels (store 3/2, store 1/0, banks g1, banks g2)
     - 25, 25, 29, 28
     - 25, 26, 28, 28
   * - slow setup WNS, TNS at placement (ns)
     - -0.091, -0.091
     - +0.328, 0
   * - fast hold WNS at placement (ns)
     - -0.274
     - -0.273
   * - largest detailed-placement move (um)
     - 206.2
     - 210.8

The layout picture of the placement is ``r22_place.png`` (drawn by ``flow/report.tcl``). The spares
show as small grey blocks on the lattice, in a line along each channel, and beside the stacks where a
lattice point fell on a stack within 140 um of its edge. A first version dropped every lattice point
over a stack, which left the strip of the middle column next to the bank stack 263 um from the
nearest cluster (the new reach rule in the check failed on it). Moving such points out to the stack's
edge added 10 clusters and brought the farthest row point to 193 um.

The floorplan check passes every item but utilization, which reads 55.7% against the 49.5 to 52.5%
accepted before the tree and repairs. The core is sized for the 1.1 netlist, and release 1.0's
netlist does not fit it at 53%. That miss stays until the smaller netlist is placed.

Floorplan check
---------------

Each new item was seen to fail on a database made from this run's placement with one fault put in by
a short OpenROAD script (kept in the build folder, not committed). Every such database also fails the
utilization item, as the good one does.

.. list-table::
   :header-rows: 1

   * - fault
     - items that failed
   * - release 1.0's placement, which has no spares
     - count (0 spare gates), mix, spacing, reach
   * - one spare removed (``spare_05_nand2_1``)
     - every cluster holds the full mix (cluster 05)
   * - one cluster inside the lattice removed (``spare_13_*``)
     - reach (a row point at 1,230, 403 um is 274 um from the nearest cluster)
   * - ``spare_07_inv_0/Y`` wired to ``spare_07_nand2_0/A``
     - no spare output connected, every spare input held
   * - ``spare_09_mux2_0/S`` left open
     - every spare input held
   * - ``spare_10_flop_0`` put on chain 5 between two flops
     - no spare on a scan chain, output connected, input held, chain 5 and every scan flop on one chain
   * - ``spare_11_flop_0/CLK`` moved to ``clk_dsp``
     - no spare clock pin on a clock tree, every spare input held
   * - ``spare_13_inv_0`` swapped to sg13g2_inv_1
     - every cluster holds the full mix (wrong cell), dont_touch
   * - dont_touch lifted from ``spare_12_nand2_0``
     - dont_touch on every spare but the flops
   * - an sg13g2_dlygate4sd1_1 added
     - no instance of a banned cell
   * - release 1.0's placement held to the 1.1 figures
     - core, die, all eight macro positions and four regions, every channel's rows, ``dm_*`` pin range,
       and the spare items (24 items)

The clocked flop first passed every item. The check skipped pins whose use is CLOCK, so it never
looked at a spare's CLK. It now skips only supply pins, and the same database fails as listed. The
macro positions were at first computed from the database's own core, so a whole floorplan at the
wrong size failed only the core item. They now follow the figures of ``flow/floorplan.tcl``.

Early sign-off
--------------

``signoff run signoff/tlde.toml --early build/flow/3_place.odb -j 3`` on this placement::

  PASS  lock         3 of 3 items passed, 0 s
  N/A   placement    an early run judges only taps, and this kit needs none
  PASS  constrained  19 of 19 items passed, 197 s
  PASS  exceptions   3 of 3 items passed, 197 s
  PASS  sdc          21 of 21 items passed, 197 s
  SIGNOFF PARTIAL tlde (not signed off): 4 passed; not applicable: placement; not run: ...

Its clock items read "0 register clock pins have no clock" in both modes and "0 registers are
clocked in no mode", so it does not count the 104 tied clock pins of the spare flops. The placement
stage's own check_setup does list them, and the stage accepts exactly those pins.

Not run
-------

The clock tree, routing, the repair rounds and the whole sign-off were not run, so structure,
equivalence, gate simulation and LVS have not judged the spares. We expect them to pass. Every spare
input is on a hold net with one tie cell as its driver, and every spare output has no net at all, so
structure finds no undriven, multiply driven or floating net and no new port. The spare flops hold 0
with their reset asserted and feed nothing, so gate simulation from a random or all-ones start sees
no unknown from them, and they lie in no output cone for equivalence. Whether equivalence accepts
registers that have no counterpart in the synthesized netlist is the one open point. LVS compares
pins and nets, and the hold nets are ordinary routed nets. Whether the tree, the repair rounds and
the kit-update ECO leave every spare in place is to be seen on the first routed run. The spares are
not in the placement stage's input stamp, so a change to ``flow/spares.tcl`` alone does not rerun
placement.

The scan shift simulation on the netlist of this placement, spares included, passed::

  SCAN SHIFT PASS: 8 chains, lengths 135 1038 1038 1038 1038 1038 1038 1038, 4096 bits checked
