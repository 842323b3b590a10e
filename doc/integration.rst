=================
Integration notes
=================

tlde is one hard block, placed beside the demodulator with its west edge toward it. In release 1.1
the die is about 2,476 x 1,659 um with the core 10 um inside it (2,475.84 x 1,659.42 um as the
floorplan sets it), and ``tlde.lef`` gives the exact size. Release 1.0's die was about 2,571 x 1,723
um. The block routes its signals on Metal1 to Metal5, brings its supply up to TopMetal1 stripes and
leaves TopMetal2 to the chip. These notes give what the chip needs to place, clock, supply, reset,
test and time it. The behaviour at the pins is in the interface document.

Pins
====

Every signal pin sits on the die edge. Pins on the west edge are on Metal3, and pins on the north
and south edges are on Metal2. The east edge has no pins. ``flow/pins.tcl`` gives each interface a
stretch of one edge, and the pin placer chooses the order inside that stretch with at least 2 um
between pins. So the order can change whenever the block is placed again, and ``pins.txt`` in the
views is the list to follow. It numbers the pins of each edge from its south or west end and gives
the layer, centre and size of each.

.. list-table::
   :header-rows: 1
   :widths: 28 12 60

   * - pins
     - edge
     - place
   * - ``clk_dsp``, ``rst_dsp_n``
     - west
     - at the southwest corner, next to the chip's clock generator, 12 to 24 um from it
   * - ``dm_*``
     - west
     - lower half, just above the clock pins and below the symbol store macros, 30 to 600 um from
       the southwest corner
   * - ``res_*``
     - north
     - over the middle column of the block, 830 to 1,740 um from the west end of the edge
   * - ``clk_cfg``, ``rst_cfg_n``, ``cfg_*``
     - south
     - under the west part of the middle column, 830 to 1,460 um from the west end of the edge
   * - ``scan_*``
     - south
     - under the east part of the middle column, east of the register port, 1,480 to 1,740 um

The ranges are those of the release 1.1 floorplan. They follow the macro stacks, so they move with
the core size, while the sides and the order of the interfaces stay as in release 1.0.

The demodulator pins stay near the clock root, so their 3.3 ns budget is not spent crossing the
block. The result stream leaves on the north edge because the measurement processor is across the
die, and its 4.2 ns output budget leaves room for that route.

Clocking
========

clk_dsp enters at the southwest corner on the same root as the demodulator. Our tree runs from the
``clk_dsp`` pin to the registers with an insertion delay of at most 2.7 ns at the slow corner and a
skew of at most 0.6 ns. Every port budget counts from the mean arrival of clk_dsp at our registers,
so the chip must balance the demodulator's registers to that mean and not to our latest register.
The views check prints the mean for each corner (``clk_dsp mean register arrival`` in
``check_slow.log`` and the other corner logs), and sign-off records it for each mode and corner
(``clock_arrival_clk_dsp_func_slow_1p08V_125C_ns`` and so on). For example, if the mean is 2.2 ns
at the slow corner, the demodulator's registers should see the edge 2.2 ns after it reaches our
``clk_dsp`` pin. Take the figure from the views of the database that the chip uses, because it
moves with every layout. For release 1.1 (run r25) the views check reads a clk_dsp mean of 2.080 ns
at the slow corner, 1.354 ns at typical and 0.950 ns at the fast corner, and sign-off records
2.134 ns at the slow corner in both modes. The difference is the sg13g2_buf_4 that sign-off's
constraints put on the ``clk_dsp`` pin. The views check times the block without drivers, as the
chip does once its own clock driver is in place, so its figures are the ones to balance to.

The views' SDC name one register of each clock as the reference of every port budget
(``-reference_pin`` in ``tlde.sdc``). It is the register whose clock arrives nearest the mean at
the slow corner, and its arrival is printed beside the mean in the same logs. On release 1.1's
database the clk_dsp reference is ``banks/read_word_g1_p0[7]$_DFF_P_`` at 2.080 ns, the same as the
mean, and the clk_cfg reference is ``port/address_pin[10]$_DFF_P_`` at 0.692 ns against a mean of
0.694 ns (views built from the database of run r25).

The 12 SRAM clock pins get an early branch that leaves the trunk inside the block, 1.1 to 1.4 ns
ahead of the register mean at the slow corner. It needs nothing from the chip, and no port register
sits on it. It is the reason why the model's ``min_clock_tree_path`` is well below the mean.

clk_cfg (50 MHz) is asynchronous to clk_dsp and has a small tree of its own. Its mean arrival is
printed in the same logs. The chip needs no timing between the two clocks across our pins, because
every crossing inside the block goes through a two-flop synchronizer.

Resets
======

Both resets are active low and may be asserted and released at any time. Each is synchronized to
its own clock by three flops, so its clock must run while it is low, and it must stay low for at
least three cycles of that clock. The port of a domain closes in the same cycle as the logic behind
it and opens no earlier than that logic leaves reset.

At power-up:

1. Start both clocks and hold ``rst_dsp_n`` and ``rst_cfg_n`` low for at least three cycles of each.
2. Release both, in any order.
3. The processor writes the thresholds and the transmitter tables, then ``CONTROL`` with enable,
   FFT code and pattern.
4. The demodulator delivers carriers. Nothing is stored until the next ``dm_frame_first``, and the
   first run follows at the pair given for the pattern in the interface document.

A reset of clk_dsp alone closes ``dm_ready`` and ``res_valid`` and returns every register, list and
count to its reset value. A run in progress ends on the stream without ``res_last``, and the
processor must discard it. An access of the register port that was not yet served waits and is
served once after the reset, so the processor can keep its access open, but it must write its
set-up again afterwards. A reset of clk_cfg alone closes ``cfg_ack`` and only affects an access in
flight, which the processor repeats if it needs it. The demodulator and result stream carry on.
The exact outcome at each edge is in the interface document (Interface, Resets).

Power
=====

The supply pins ``VDD`` and ``VSS`` are vertical TopMetal1 stripes over the whole core. Each stripe
is 2.2 um wide, a VDD and a VSS stripe sit 2 um apart, and the pairs repeat every 75.6 um
(``flow/pdn.tcl``), 33 pairs across the release 1.1 core. The chip's TopMetal2 straps run east-west
and join our stripes with TopVia2 where they cross. The SRAM supplies ``VDD!`` and ``VDDARRAY!`` are
both tied to ``VDD`` inside the block.

Our static IR figure assumes straps of each net every 100 um, the first 50 um above the core's south
edge, with a feed point at every crossing with a stripe of the same net.
``scripts/power_sources.tcl`` reads the stripes from the grid and writes these points to
``signoff/power_sources.toml``, which sign-off's IR check uses. The file must be written again
whenever the core changes. For release 1.1 it holds 528 points per net from the grid of the new
core, and it is to be written again from the routed grid of the final layout. The views check
confirms that every feed point lies on a supply pin of its net in ``tlde.lef``. The limit of 3% of
1.2 V (36 mV) per rail is taken entirely inside the block from these points, so the chip's own drop
down to them must come out of the chip's share of the supply budget. If the chip spaces its straps
wider than 100 um, our IR figure no longer holds and must be measured again at the chip's pitch.

Scan
====

The block has full scan with 8 chains through all of its flops (7,401 in release 1.0, 5,953 in
release 1.1: 135 on clk_cfg and 831 on each clk_dsp chain but one of 832, run r25). The spare flops are on no chain. The tester shifts
at 25 MHz on both clocks with ``scan_en`` and ``scan_mode`` held at 1, and must pulse both clocks in
every shift cycle. ``scan_mode`` connects each reset pin straight to its domain, so both reset pins
must be held high during shift and capture unless the test means to reset. The clock gates pass the
clock while ``scan_en`` is high.

.. list-table::
   :header-rows: 1
   :widths: 12 14 34 40

   * - chain
     - clock
     - flops
     - pins
   * - 0
     - clk_cfg
     - the clk_cfg flops (135)
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1 to 7
     - clk_dsp
     - the rest, balanced within 5%
     - ``scan_in[1]`` to ``[7]``, ``scan_out[1]`` to ``[7]``

The chains are stitched by placement, so their lengths and order belong to one database. The flow
lists every chain with its flops in order (``scan_chains.txt`` in the flow's build folder), and a
full load takes as many shift cycles as the longest chain has flops. In functional use ``scan_en``
and ``scan_mode`` must be held at 0. ``scan_in`` is then ignored and ``scan_out`` is 0, because both
pass through an AND with ``scan_en``.

Timing model
============

The Liberty views model the block in the ``func`` mode at the slow (1.08 V, 125 C), typical (1.2 V,
25 C) and fast (1.32 V, -40 C) corners. Each corner is written in an OpenROAD session that loads
only that corner's cells, SRAM views and SPEF. With several corners in one session the fast view
would get the slow clock-to-output and hide hold misses at the chip. The arcs are the block's
internal timing from the clock pins, and the views check times them at the specification's port
budgets:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - ports
     - in (ns)
     - out (ns)
     - outside the block
   * - ``dm_`` on clk_dsp
     - 3.3
     - 3.3
     - the demodulator and its wires
   * - ``res_`` on clk_dsp
     - 4.2
     - 4.2
     - the route to the processor across the die
   * - ``cfg_`` on clk_cfg
     - 9.0
     - 9.0
     - the processor's register bus
   * - ``scan_`` in shift
     - 8.0
     - 8.0
     - the test controller

The budgets count from the mean clock arrival at our registers, with minimum delays of 0, an
sg13g2_buf_4 driving each input and 10 fF on each output. The model is written without the drivers
and loads, so that the chip's own are not counted twice. ``res_ready`` is not registered at the
pin. It drives the load enables of the output register and the skid entry, so its setup arc is
longer than that of the other inputs (about 3.9 ns of the period is left for it inside).

Some properties of the model need care at the chip:

* The model is nominal. OpenROAD's model writer leaves out the SDC's 5% OCV derates, so the chip
  must apply its own derates to our clock-to-output and clock tree arcs. Each output has one table
  for each edge, and the chip's early derate on it gives the early figure for hold. The setup and hold
  arcs at the inputs are constraints, which a derate does not touch. The views check prints, for
  each interface and corner, the worst slack at the budgets that the model gives beside the
  block's own slack with 5% OCV. The difference is the margin that the chip gives up if it adds
  nothing.
* The writer also leaves the wire between our output buffer and the pin out of the clock-to-output
  tables, so a table entry is read at the chip's load alone. The check prints the largest such
  wire and the delay it is worth (``largest wire left out``). The chip should add it to the load on
  our outputs or allow that much in its setup checks. It makes the model early, which is safe for
  hold.
* The reset pins have setup arcs to their synchronizers. In the block they are bounded by
  ``set_max_delay`` only, so the chip may treat them as asynchronous.
* The scan ports are held by case analysis in ``func`` and have no arcs. Shift is timed at the chip
  with ``tlde_shift.sdc``, the netlist and the SPEF.

Kit and spare cells
===================

Release 1.1 is built on the kit as updated after release 1.0, from synthesis on. The update bans
sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1 and sg13g2_mux4_1, which the block never uses, and adds
10% of wire capacitance on Metal1 to Metal5. ``make kit`` writes copies of the kit's extraction rules
and technology LEF with that capacitance under ``build/kit/``, and synthesis, the flow, sign-off and
every hand-off view read the copies, so the timing models and SPEF carry the updated wire load.
Release 1.0 took the update by an ECO on its signed-off database (configuration ``tlde_eco``). That
ECO and its views belong to release 1.0 and are rebuilt from commit eba9c33.

The layout carries spare cells for a metal-only fix after tape-out: 52 clusters on a 280 um lattice,
each with 2 scan flops, a mux2, an a21o, an a21oi, 2 nand2, 2 nor2, 2 inv_2, 2 buf_2, a tiehi and a
tielo (780 spare gates in all), and 4 tielo cells that hold the cluster's spare inputs low
(Specification, Floorplan, Spare cells). Every instance is named ``spare_CLUSTER_KIND_INDEX`` (for
example ``spare_07_nand2_1``) and every hold net ``spare_CLUSTER_held_INDEX``, and
``spare_cells.txt`` in the flow's build folder lists each cluster's centre in die coordinates and
its cells. Every point of the rows is within 240 um of a cluster centre.

An ECO script finds a spare by name or by its cluster's centre. It lifts dont_touch from the spare
and its hold net, takes the inputs that it needs off the hold net, connects them and the output to
the fix, and routes the changed nets incrementally. A spare flop that becomes a register gets its
CLK on a leaf net of its own clock and its RESET_B on the domain's reset, and can then join a chain.
Unused spares stay as they are, so the base layers do not change, and the chip's floorplan, straps
and pins are not touched by such a fix. The spares' outputs are open and their inputs tied, so they
add no arc to the timing model.

What rests on an estimate
=========================

* The kit's extraction rules are nominal. The slow and fast SPEF scale capacitance by 1.12 and
  0.88, the spread of the kit's other rule sets that sign-off also uses, and keep resistance
  nominal. The kit update's +10% is applied to the nominal rules before that spread, in every view.
* The SRAM fast view is characterized at -55 C, while the cells' fast view is at -40 C. Our fast
  corner loads both as they are.
* The IR figure holds only for the strap pitch and feed points above.
* The model carries no OCV and leaves our output wires out of its tables (see Timing model).

Measurement processor
=====================

Each run sends 1 + 2 * ``PEAK_DEPTH`` words on ``res_``, 17 at the depth of 8, at most once every
two data symbols. A run whose words are still waiting when the next pair triggers costs that pair's
run, which ``OVERRUN_COUNT`` records, so the processor should take a run's words within the two
symbols that follow (at least 43,000 cycles in 2K). The delays come in steps of
Nfft / ((2J - 3) * Dx) samples, offset and wrapped as set out in the specification (Specification,
Separation pass), and only paths within -Tu/(8 Dx) to 3 Tu/(8 Dx) are separated by group.

Hand-off views
==============

``make views`` builds the views into ``build/views/`` and then checks them. The SPEF files are
extracted with the updated rules in ``build/kit/``. The inputs come from variables (``VIEWS_DB``,
``VIEWS_GDS``, ``VIEWS_BUILD`` and ``VIEWS_RCX``), so the views can be built from another routed
database.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - file
     - content
   * - ``tlde.gds``
     - full layout with the SRAM macros merged, as the flow streamed it
   * - ``tlde.lef``
     - abstract with the signal pins, the TopMetal1 supply pins and, on every layer from Metal1 to
       TopMetal1, one obstruction over all of the block's metal, so the chip routes over it on
       TopMetal2 only
   * - ``tlde.v``, ``tlde_power.v``
     - final netlist with scan and the tree, without and with supply connections, leaving out
       cells that have supply pins only
   * - ``tlde_slow.spef``, ``tlde_typ.spef``, ``tlde_fast.spef``
     - parasitics of the routed layout for each corner. A database that is not fully routed is
       refused.
   * - ``tlde_slow.lib``, ``tlde_typ.lib``, ``tlde_fast.lib``
     - timing model for each corner
   * - ``tlde.sdc``, ``tlde_shift.sdc``
     - the ``func`` and ``shift`` constraints the block is signed off with, each port budget's
       reference register written out as a pin
   * - ``pins.txt``
     - every pin with its edge, order along the edge, direction, layer, centre and size

The check reads every view back with the tools. It holds the netlist to the cell views, each SPEF
to the netlist, every pin of the LEF to the layout's shapes, the pins to their edges and the feed
points to the supply pins (``check.log``). For each corner it then times the block at the budgets
in a session of its own and compares every arc of that corner's model with the block's own timing
(``check_slow.log``, ``check_typ.log``, ``check_fast.log``). Every arc must agree within 10 ps.
``make views-check-wrong-corner`` runs the fast check against the slow model and passes only if the
check rejects it.

The constraints in ``constraints/`` take each port budget's reference register from a procedure of
the sign-off command, which picks the register nearest the mean clock arrival on the layout at
hand. The chip's tools do not have that procedure, so the views carry a copy in which the choice is
written out. ``flow/views_sdc.tcl`` reads the database with the slow cells and SPEF, reads the
constraints as sign-off does and writes the copy with the chosen pins in place of the procedure
call. It also records the worst slack at every signal port. The check then reads the copy in a
session of its own on ``tlde.v`` and the slow SPEF, without the sign-off command's files, and
requires exactly the recorded slack at every port and side (``check_sdc_func.log``,
``check_sdc_shift.log``). A copy that still sources another file fails the check, and
``make views-check-sdc-source`` passes only if it does. On the views of run r25's database, with
the sign-off command's helper hidden from the session, the written ``tlde.sdc`` passes the check and
a copy of ``constraints/tlde_func.sdc`` fails it on ``at_mean_arrival``. The timing models and the check's copy
(``tlde_model.sdc``, ``tlde_check.sdc``) are made from ``tlde.sdc``, so they carry the same pins.

The views of release 1.1 come from the signed-off database of run r25, and ``make signoff`` builds
them beside it. The views of that database with the SDC written out as above give timing models
identical byte for byte to those of run r25, whose SDC still sourced the sign-off command's
procedure.

Releases 1.2 and 1.3
====================

Releases 1.2 and 1.3 are metal-only ECOs on the routed database of release 1.1, made with its
spare cells. Release 1.3 contains release 1.2's change and adds one of its own:

* ``DROP_COUNT`` and ``OVERRUN_COUNT`` wrap from 65,535 to 0 as ``RUN_COUNT`` does, where they
  saturated at 65,535 before. A write still clears a count, and a clear in the same cycle as an
  increment still wins (1.2 and 1.3).
* ``ID`` reads 0x544C_0208 at ``PEAK_DEPTH`` 8, with version 2 in bits [15:8] (1.2 and 1.3).
* At the edge at which a port's reset asserts, no register access completes, and ``dm_ready`` and
  ``res_valid`` take 0 rather than rising, so ``cfg_rdata`` changes only with an acknowledge that
  the processor sees and no handshake output pulses between two edges (1.3, Interface, Resets).
  A read whose acknowledge would have come at that edge is not acknowledged, and the processor
  repeats it after the reset.

Everything else behaves as in release 1.1. The change adds no register, so the scan chains keep
their lengths and order. Release 1.3's ECO connects 25 of release 1.1's 780 spare gates (three
tie-low cells, two mux2, one a21o, three nand2, one buffer and fifteen inverters) and reroutes the
59 nets whose pins it changes, and the other 755 spares stay in place for a later fix (run r28).
Release 1.2's used the first 8 of them and 23 nets (run r27).

At the chip
-----------

The LEF, the pins and the port budgets do not change. The chip takes a new GDS and netlist, with
the SPEF, timing models and SDC written from the ECO's database. The SDC of the ECO stand
alone, with the reference registers written out (Hand-off views). The views that release 1.1's own
commit builds still source a script of the sign-off command, which the chip's tools cannot read.
``make views`` builds release 1.1's set in ``build/views/`` and then, in a make of its own, the same
set from ``build/eco/6_final.odb`` and ``6_final.gds`` in ``build/views_eco/``; it runs the same
check on both and then compares the ECO's ``tlde.lef`` and ``pins.txt`` with release 1.1's. Both
must be identical byte for byte, and the make fails on any difference (``compare.log``, with one
diff file per view). ``make views-eco-check-moved-pin`` shifts one pin of the ECO's views by
0.5 um in both files and passes only if the comparison rejects them. On run r25's database and its
ECO the two sets' ``tlde.lef`` and ``pins.txt`` were identical. The clk_dsp reference register is
the one nearest the mean of the registers' arrivals, and so it moves with the wiring. Release
1.3's ``tlde.sdc`` and ``tlde_shift.sdc`` name ``combiner/prbs[1]$_DFFE_PN1P_/CLK`` at 2.135 ns
where release 1.1's name ``banks/read_word_g1_p0[7]$_DFF_P_/CLK`` at 2.134 ns, so the ECO's budgets
start 1 ps later (run r28). The clk_cfg reference is the same in both.

For software
------------

Software tells releases 1.2 and 1.3 from release 1.1 by the version field of ``ID`` (2 against 1),
but cannot tell 1.3 from 1.2, which read the same ``ID``. Code that took 65,535 in ``DROP_COUNT``
or ``OVERRUN_COUNT`` to mean "at least 65,535" must count wraps instead on both.

As long as neither ``DROP_COUNT`` nor ``OVERRUN_COUNT`` has been written since the clk_dsp reset,
``RUN_COUNT + DROP_COUNT + OVERRUN_COUNT`` equals the number of run triggers since that reset,
modulo 65,536, in every clk_dsp cycle. The three counts are read in three accesses, though, and a
trigger can fall between them, so a set of reads is not a snapshot. Software can either:

* take the difference of each count from its previous read, modulo 65,536, and read each count
  again before 65,536 events of its own kind can have occurred, or
* read the three counts twice in a row and repeat until two sets agree.

For example, ``DROP_COUNT`` read as 65,530 and then as 4 means that 10 triggers were dropped in
between.

Rebuilding a release
--------------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 72

   * - release
     - commit
     - rebuild
   * - 1.0
     - eba9c33
     - stands on run r20 and its commit. It is not rebuilt beside the present lock, whose limits
       on the synthesized size and the die came after it.
   * - 1.1
     - 2544c57
     - ``git checkout 2544c57 && make signoff``
   * - 1.2
     - 474f5d4
     - ``git checkout 474f5d4 && make signoff`` rebuilds release 1.1's database from the frozen RTL
       and scripts, applies the ECO to it, and signs off and builds the views of both (run r27,
       where the rebuilt 1.1 came out identical to run r25's layout); ``make release`` then runs
       both release bars
   * - 1.3
     - cb3e424
     - ``git checkout cb3e424 && make signoff`` in the same way, with release 1.3's ECO (run r28);
       ``make release`` then runs both release bars
