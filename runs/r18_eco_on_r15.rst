r18: the kit-update ECO on r15's frozen database (development run)
===================================================================

The first run of the ECO stage (``flow/eco.tcl``, commit fd58b28) started from the frozen routed
database of r15, the last whole run before the outline changed, with the kit copies made by
``scripts/kit_update.py`` (838 figures of the extraction rules and 10 of the technology LEF times
1.10, checked by ``scripts/kit_update_check.py``). Sign-off's extraction of the frozen database
with the updated rules raised the total wire capacitance from 643.411 to 707.752 pF (1.100).

.. list-table::
   :header-rows: 1

   * - state
     - timed with
     - setup WNS (ns)
     - hold WNS (ns)
     - slew, capacitance violators
   * - frozen, kit's rules
     - sign-off, r15
     - -0.323 (16 endpoints)
     - +0.077
     - 12, 3 pins
   * - frozen, updated rules
     - sign-off's extraction, start of pass 1
     - -0.854 (180 endpoints)
     - +0.080
     - 40, 15
   * - after pass 1
     - sign-off's extraction, start of pass 2
     - -0.018 (1 endpoint)
     - +0.080
     - 0, 1
   * - after pass 2
     - the stage's own extraction
     - +0.125
     - +0.080
     - 0, 0

Pass 1 changed 107 cells and rerouted 141 nets (macro-input and drive buffers, slew, capacitance
and setup repair), with no hold repair needed in either mode, 2 antenna rounds and no routing
violation. Pass 2 took the last endpoint and the last capacitance pin. The frozen design has no
banned cell, so nothing was swapped; the swap was tried on a copy with a planted sg13g2_mux4_1 and
sg13g2_dlygate4sd1_1, which came out as three sg13g2_mux2_1 and one sg13g2_dlygate4sd3_1.

Our own ECO targets (``scripts/eco_check.tcl``, with sign-off's slow SPEF of the ECO database)::

  PASS  no instance of a banned cell (0 found)
  PASS  8 SRAMs keep master, place, orientation and status (0 changed)
  PASS  block pins unchanged (279 shapes frozen, 279 now)
  PASS  power grid unchanged (65530 shapes frozen, 65530 now)
  PASS  128 of 72709 standard cells added, removed or resized, 0.18% (at most 8%): 93 added, 0 removed, 35 resized
  FAIL  clk_dsp insertion delay 2.764 ns (at most 2.7)
  FAIL  clk_dsp skew 0.732 ns (at most 0.6)

The clock misses come with r15's tree, which was already at 2.687 ns and 0.706 ns before the kit
update; the ECO keeps the tree as frozen. On r17's tree the same wire load gives 2.496 ns and
0.514 ns (runs/r17_clean_checkout_signoff.rst), so the ECO on r17's database is the one that can
meet them. The check was also seen to fail on a bad input, a copy with one SRAM moved by a site
and one delay cell swapped for sg13g2_dlygate4sd1_1::

  FAIL  no instance of a banned cell (1 found)
  FAIL  8 SRAMs keep master, place, orientation and status (1 changed)

and ``make kit-check-faults`` shows the kit check rejecting a copy with TopMetal1 scaled too
(249 faults, such as ``sg13g2_tech.lef:296: '6.204E-06' changed from '5.64E-06', which is no Metal1
to Metal5 capacitance``) and one with a Metal1 figure left as it was.

Sign-off of the ECO database
----------------------------

``signoff run signoff/tlde_eco.toml`` on the ECO database, with the kit copies, from the tree of
commit fd58b28::

  figures: ... die_area_um2=3.8651e+06 ... setup_slack_ns=0.12458 hold_slack_ns=0.080093 timed_endpoints=37786
  SIGNOFF FAIL tlde_eco (not signed off): 25 passed; failed: gatesim, rtl, power, ir, goals, record

Sign-off's own extraction of the updated rules confirms the stage: setup +0.125 ns, hold +0.080 ns,
electrical, frozen (pins, pin order, outline, clock tree, ports, logic), parasitics with the
project's rules, DRC, LVS, antennas and routing all pass. The failures come from using r15's
database in a tree whose RTL has since changed, not from the ECO: the gate-level runs, the rtl
equivalence of registers and the power and IR runs (which need the workload bench on the final
netlist) compare r15's netlist, with the old TxID check, against the reworked RTL and its cases::

  fail registers: 700 of 6643 registers' next states differ from the RTL: registers.read_data[26], ...
  error run: the workload test=workload fails on the final netlist: BENCH FAIL (20 errors, stopped early)

The die-area goal fails on r15's outline (3.87 mm2 against at least 4.30), and the run had no
``--record``. The ECO on r17's frozen database, which has the reworked RTL and the new outline, was
started after this run and had not finished when this record was written.
