==================
Kit-update ECO
==================

The kit update after sign-off bans the small delay cells ``sg13g2_dlygate4sd1_1`` and
``sg13g2_dlygate4sd2_1`` and the 4-input mux ``sg13g2_mux4_1``, and raises wire capacitance on
Metal1 to Metal5 by 10%, area and edge terms alike. We absorb it with a script on the frozen routed
database. The ECO carries no RTL or test patch, so this folder holds no patch and make applies none.
The frozen design's RTL, constraints and flow scripts stay as they are, and ``make`` still rebuilds
its database.

Kit copies
==========

``scripts/kit_update.py`` writes copies of the installed kit's extraction rules
(``IHP_rcx_patterns.rules``, the file that sign-off and our flow extract with) and technology LEF
under ``build/kit/``, with every Metal1 to Metal5 capacitance figure times 1.10. The rules keep
their file name, because sign-off applies its slow and fast spread (1.12 and 0.88) only to a file
of that name. The banned cells go into ``banned_cells.txt`` beside them. Nothing from the kit is
committed.

``scripts/kit_update_check.py`` holds the copies to the installed files. It fails unless they
differ in exactly the Metal1 to Metal5 capacitance figures (coupling and fringe of every pattern
table but RESOVER, and ``CPERSQDIST`` and ``EDGECAPACITANCE`` in the LEF), each exactly 1.10 times
the installed one. ``make kit-check-faults`` makes two bad copies, one with TopMetal1 scaled too
and one with Metal1's area term left unscaled, and passes only when the check rejects both.

The stage
=========

``flow/eco.tcl`` starts from ``build/flow/6_final.odb`` (``ECO_FLOW`` or ``ECO_FROZEN`` point it
elsewhere) and writes ``build/eco/``. Unchanged nets are timed with sign-off's own extraction of the
start database with the updated rules (``signoff run signoff/tlde_eco.toml --only parasitics``).
Nets that the ECO makes or changes take placement estimates with the same 10% on the platform's
layer values. Each pass works in this order:

1. The banned cells are set don't use. A small delay cell still in the design is swapped for
   ``sg13g2_dlygate4sd3_1``, and a 4-input mux is split into three ``sg13g2_mux2_1`` at its place.
2. Macro inputs whose slew now passes 0.40 ns get a buffer in front of the pin edge, as in the
   repair stage.
3. Slew and capacitance are repaired with 10% of each limit in hand (``repair_design``), then a
   ``buf_8`` goes at each driver of a net with a pin above 90% of its slew or capacitance limit
   (``flow/drive_buffers.tcl``), then setup with a 0.15 ns margin. In run r19 a store read-data
   register that read just under 300 fF before the second pass read 317 fF once its neighbours had
   been rerouted, which a list of violators alone could not catch.
4. Hold is repaired in func and in shift with a 0.08 ns margin, using ``sg13g2_dlygate4sd3_1`` and
   buffers. In shift the drive buffers of step 3 are placed again, since the scan inputs' AND gates
   are constant in func and only shift checks their nets.
5. Every cell that kept its master and place is locked around detailed placement, so only the
   pass's own cells move.
6. Nets that are new, changed pins, or touch a moved or resized cell lose their wires and are
   routed again incrementally. Antennas are checked and repaired in up to two rounds.
7. Fill goes back in, and the database, DEF and netlist are written.

The estimates of changed nets see nothing of the router's detours. The repair stage, which works
the same way, met setup in the flow and missed it by 0.32 ns at sign-off. So the stage runs twice. The first pass
starts from the frozen database and writes ``build/eco/6_1_eco.odb``. Sign-off extracts that, and
the second pass repairs what the first pass's changes really cost and writes
``build/eco/6_final.*``, from which the GDS is streamed. Every step of the chain has a content
stamp, so a step reruns only when the content of its inputs changes.

Targets
=======

The ECO is signed off by ``signoff/tlde_eco.toml``, which includes the same locked limits as the
frozen design and points the platform and every corner at the updated LEF and rules. Its
``[frozen]`` table keeps ports, logic, clock tree, pins, pin order and outline of the frozen
database. ``scripts/eco_check.tcl`` (``make eco-check``) measures the ECO's own targets:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - target
     - rule
   * - banned cells
     - no instance of any of the three
   * - SRAMs
     - each macro keeps its name, master, place, orientation and placement status
   * - block pins and power grid
     - every pin shape and every supply wire and via as in the frozen database
   * - change count
     - at most 8% of the frozen design's standard cells added, removed or resized
   * - clk_dsp tree
     - insertion delay at most 2.7 ns and skew at most 0.6 ns by ``scripts/clock_report.tcl``,
       with the ECO's slow SPEF

Instances are matched by name. One counts as added or removed when its name is in one database
only, and as resized when its master differs. Fill, well taps and macros are left out on both
sides, and the frozen design's count of what is left is the base of the 8%. A mux split into three
counts as one removed and three added.

``make signoff`` builds the ECO after the frozen design, then runs sign-off on it with
``--record`` and the ECO check on sign-off's slow SPEF.
