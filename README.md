# tlde: DVB-T2 MISO level and delay estimator

`tlde` is the per-transmitter level and delay estimator of our single-frequency-network
measurement receiver. It takes the demodulator's carriers after the FFT, keeps the two most
recent scattered pilots of every grid carrier in four SRAMs, and after every second data symbol
turns them into a 1,024-tap delay profile for each MISO transmitter group. It then lists the
strongest taps of each group, runs the identification check on each listed tap, and streams both
lists to the measurement processor. It is one flat block on IHP SG13G2 at 120 MHz with eight SRAM
macros.

![Routed and repaired tlde of release 1.1, cells colored by unit (run r25)](runs/r25_final.png)

**Status: release 1.3 is signed off.** Release 1.3 is release 1.1 with a metal-only functional
change made on its spare gates. It keeps release 1.2's change (`DROP_COUNT` and `OVERRUN_COUNT` wrap
at 65,536 as `RUN_COUNT` does, and `ID` reads version 2, 0x544C_0208) and adds the port closing at
reset: no port register loads at the edge at which its reset asserts, so `cfg_rdata` changes only
with an acknowledge that the processor sees and no handshake output pulses between edges
(doc/interface.rst, Resets). The frozen design stays release 1.1, and the change lives in `eco/` as
patches and in the ECO stage `flow/eco.tcl`, which maps it onto 25 of 1.1's 780 spare gates and
reroutes 59 nets (67 with the neighbours that the router moved). `make signoff` (run r28,
runs/r28_release_1_3.rst) rebuilt release 1.1, applied the ECO, and gave SIGNOFF PASS for both
`tlde` and `tlde_eco`, with no change in the ECO's base layers, placement, clock tree, pins or
outline, the patched RTL proved equivalent to the ECO netlist, and the same worst timing as 1.1.
Our own scripts pass on both databases. At the record's commit cb3e424, `make release` passed the
release bars of both (SIGNOFF PASS, record 16 of 16 items each). This is release 1.3.

Release 1.1 (commit 2544c57) is signed off. `make signoff` from a clean checkout of commit 97790ec
(run r25, runs/r25_release_1_1.rst) gave SIGNOFF PASS for `tlde` with both goals met: 44,541
synthesized cells against the limit of 52,000 (aim 48,000) and a die of 4,108,458 um2 against
4,150,000. One aim is missed inside its limit: clk_dsp insertion delay is 2.451 ns against the aim
of 2.4 ns (limit 2.7 ns). Nothing is on the pending list.

## Releases

| release | commit | run | configurations | verdict | rebuild |
|---|---|---|---|---|---|
| 1.0 | eba9c33 | r20 | `tlde`, `tlde_eco` | SIGNOFF PASS for both, release bars passed | not rebuilt again; `git checkout eba9c33 && make signoff` beside the present lock fails the lock check alone |
| 1.1 | 2544c57 | r25 (built at 97790ec; 2544c57 adds only its record and documents) | `tlde` | SIGNOFF PASS, release bars passed | `git checkout 2544c57 && make signoff` |
| 1.2 | 474f5d4 | r27 (`make signoff` from a clean checkout; 474f5d4 adds only its record to dc655de) | `tlde` (release 1.1, rebuilt) and `tlde_eco` (the ECO) | SIGNOFF PASS for both, release bars passed for both at 474f5d4 | `git checkout 474f5d4 && make signoff`, then `make release` |
| 1.3 | cb3e424 | r28 (`make signoff` at 6157acc with release 1.1 rebuilt from an empty build; cb3e424 adds only its record) | `tlde` (release 1.1, rebuilt) and `tlde_eco` (the ECO) | SIGNOFF PASS for both, release bars passed for both at cb3e424 | `git checkout cb3e424 && make signoff`, then `make release` |

Releases are named by commit. The tag v1.0 that older text names did not reach the landed
repository. Release 1.0 stands on run r20 and its commit, and is not rebuilt again. Release 1.1's
rebuild is part of the ECO releases' `make signoff`: in run r27 its synthesized netlist and final
DEF came out identical byte for byte to run r25's, and in runs r27 and r28 its recorded figures
equal r25's digit for digit. Release 1.2's ECO stage, without the port closing, runs at its commit
474f5d4; release 1.3's stage contains the same steps and adds its own. The lock
has moved since release 1.0 (release 1.1's limits on the synthesized size and the die), so a rebuild of release 1.0 run beside the current lock fails the lock check alone.
Release 1.0's ECO stage, its check and its configuration `tlde_eco` exist only at its commit.

## Targets and results

| target | specification | release 1.0, run r20 | release 1.0 ECO, run r20 | release 1.1, run r25 (rebuilt identical in r27 and r28) | release 1.3 ECO, run r28 |
|---|---|---|---|---|---|
| clk_dsp setup, slow corner, OCV 5% | 8.333 ns | WNS +0.136 ns (aim +0.15) | WNS +0.169 ns | WNS +0.220 ns (aim +0.15) | WNS +0.220 ns |
| hold, fast corner | met | +0.081 ns in func and shift | +0.080 ns | +0.083 ns in func, +0.028 ns in shift | +0.083 ns in func, +0.028 ns in shift |
| slew, capacitance, fanout | library limits, and since 1.1 design slew limits of 0.80 ns (data) and 0.22 ns (clock) | no pin over the library limits (sign-off) | no pin over (sign-off) | no pin over the library or design limits at any corner (sign-off, 19 of 19 items) | no pin over the library or design limits (sign-off, 19 of 19 items) |
| throughput | both lists within 14,000 cycles | 13,512 cycles, worst pair (bench) | 13,512 cycles | 13,596 cycles, worst pair (bench) | 13,596 cycles (bench on the patched copy) |
| size | about 33,000 cells planned; since 1.1 at most 52,000 synthesized (aim 48,000) | 61,304 cells after synthesis with ABC's buffers, 57,806 without (Specification, Cell count) | same netlist plus 60 cells | 44,541 cells after synthesis, without ABC's buffers (sign-off) | 44,294 cells after synthesis of the patched RTL (sign-off); the layout keeps 1.1's cells |
| PEAK_DEPTH | 8 to 16, planned 12 | 8, the end nearest the plan | | 8 | 8 |
| utilization | 53% | 53.0% routed (floorplan check) | | 52.3% routed (floorplan check, 51.5 to 54.5% accepted) | unchanged, no cell added |
| die area | 4.30 to 4.55 mm2 in 1.0; at most 4.15 mm2 since 1.1 | 4.430 mm2 | 4.430 mm2 | 4.108 mm2 (sign-off's goal passes) | 4.108 mm2, outline frozen |
| clk_dsp insertion delay | at most 2.7 ns (aim 2.4) | 2.573 ns (aim missed by 0.173 ns) | 2.644 ns | 2.451 ns (aim missed by 0.051 ns) | 2.451 ns, tree frozen |
| clk_dsp skew | at most 0.6 ns | 0.472 ns | 0.487 ns | 0.526 ns | 0.522 ns |
| SRAM clock pins | 1.1 to 1.4 ns early, within 0.1 ns | 1.237 to 1.337 ns, spread 0.099 ns | unchanged tree | 1.172 to 1.213 ns, spread 0.042 ns | 1.172 to 1.213 ns, spread 0.042 ns |
| static IR drop, power | 3% per rail | pass at 56.9 mW (sign-off) | pass at 57.4 mW | pass at 46.1 mW, 0.10% drop (sign-off) | pass at 46.1 mW (sign-off) |
| scan | 8 chains, balanced within 5% | 135 + 7 chains of 1,038 flops, shift simulation passes | unchanged chains | 135 + 6 x 831 + 832 flops in 8 chains, shift simulation passes | unchanged chains, shift simulation passes |
| spare cells | 0.8 to 1.5% of the placed cells (floorplan check) | none | | 780 gates in 52 clusters, 1.35% of 57,763 cells (floorplan check) | 25 gates used, 755 left (floorplan check with the ECO's log) |
| group separation | -35 dB, or the per-mode bound | every mode at its bound (Specification, Separable window) | | unchanged, the function is the same bit for bit | unchanged |
| TxID | identifies the sending transmitter | 2.0 to 4.0% missed, 1.5 to 2.0% false in 2K PP1 at 10 dB (model, three seeds) | | unchanged | unchanged |
| banned cells (kit update) | none | 0 | 0 | 0 | 0 |
| cells changed by the ECO | at most 8% | | 0.10% (71 of 72,169) | no kit-update ECO | release 1.3's metal-only ECO: no cell added, removed, moved or resized; 25 spares connected; 59 nets rerouted by the stage, 67 in all (sign-off, wiring report) |
| frozen items of the ECO | ports, placement, base layers, clock tree, pins, pin order, outline unchanged | | | | 0 changes in each of the 7 items (sign-off's frozen check against 1.1's final database) |
| function of the ECO | the patched RTL, by equivalence | | | | proved, 6 of 6 items, 100 of 100 outputs (sign-off's equiv against the patched RTL's synthesis) |
| port closing at reset (release 1.3) | no register access completes and no handshake output rises at the edge at which its port reset asserts | | | not in 1.0 or 1.1 | the patched unit tests' reset sweeps pass, and fail with the gating taken out (RTL); the ECO netlist by equivalence |
| DRC, LVS, antennas | clean | pass | pass | pass | pass |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (rebuilt in r27 and r28: SIGNOFF PASS) | SIGNOFF PASS |
| release bars | `signoff run --release` | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS (at commit 2544c57, at 474f5d4 in r27 and at cb3e424 in r28) | SIGNOFF PASS (at commit cb3e424) |

## Release 1.0 and release 1.1

Cells by unit are the flow's synthesis at PEAK_DEPTH 8 as Yosys counts them (`build/flow/synth_stat.txt`),
with ABC's buffers and each macro as one cell, at commit eba9c33 for release 1.0 (run r20) and
97790ec for release 1.1 (run r25; the same netlist as at commit 31f206b). The other figures are
sign-off's (runs/signoff.csv, and release 1.0's at commit eba9c33) and our clock report's on
sign-off's SPEF (runs/r20_signoff_pass.rst and runs/r25_release_1_1.rst).

| figure | release 1.0 | release 1.1 |
|---|---|---|
| pilot combiner | 1,634 | 1,634 |
| pilot store | 849 | 853 |
| interpolator | 19,846 | 10,374 |
| transform | 11,236 | 11,214 |
| mode constants | 279 | 272 |
| peak search and lists | 9,399 | 9,359 |
| TxID check | 11,140 | 8,085 |
| register bank and port | 4,054 | 2,689 |
| result stream | 2,393 | 2,268 |
| run engine | 447 | 447 |
| top level | 35 | 35 |
| synthesized, Yosys, buffers and macros included | 61,312 | 47,230 |
| synthesized standard cells, ABC's buffers removed | 57,806 | 44,541 |
| synthesized standard cells as sign-off counts them (`synth_cells`) | 61,304, buffers included | 44,541 |
| standard-cell area, routed | 1.097 mm2 | 0.900 mm2 |
| die area | 4.430 mm2 | 4.108 mm2 |
| wire length | 3.652 m | 3.012 m |
| power | 56.9 mW | 46.1 mW |
| setup slack, slow corner | +0.136 ns | +0.220 ns |
| hold slack, fast corner | +0.081 ns | +0.028 ns (shift; +0.083 ns in func) |
| clk_dsp insertion delay, skew | 2.573 ns, 0.472 ns | 2.451 ns, 0.526 ns |
| throughput, worst pair | 13,512 cycles | 13,596 cycles |

Release 1.0's synthesized netlist kept 3,498 buffers that ABC had added and that the floorplan
removed before placement. Synthesis now removes them itself, so the synthesized count of release 1.1
holds only cells that reach the layout. Read on the same footing, release 1.1 has 13,265 fewer
cells than release 1.0 (Specification, Cell count).

## Flow notes

The RTL was frozen at commit 856fa55. From there on an RTL change needs a reason from a report,
a review or a failing test, given in its commit message. Release 1.0 made two such changes: the
interpolator's step register holds only its variable bits, because sign-off's rtl check found
its constant bit without a reset (commit c8ffdbd), and the TxID check was redesigned to identify
transmitters, answering the second review's case 3 (commit 3f46a21). Release 1.1 makes three to
recover area, each reviewed before its RTL was written (doc/design_review.rst): one Catmull-Rom
filter serves both lanes in two passes (commit 5d8ade6), the TxID check runs its 16 slots over a
ring of 8 accumulators (commit c8d3bbd), and one list selection serves the result stream and the
register bank (commit b90e8fa). A carry-save form of the peak search's power units was measured
larger and not taken.

The flow's wire estimates scale capacitance as sign-off's extraction of the updated kit does
(1.232 at the slow corner and 0.968 at the fast one, the kit update's 1.10 times sign-off's spread of
1.12 and 0.88, `flow/rc.tcl`), and clock wires are estimated with the routed trunk's figures. Both
modes' SDC set the design slew limits, and placement, the tree and every repair round work to them.
Our own clock report reads sign-off's slow SPEF on a routed database, and without one extracts it
with the updated kit's rules and sign-off's slow spread; before routing it takes the flow's scaled
estimates. The repair stage runs two
rounds, each timed from sign-off's extraction of the database it starts from; in release 1.0 (run
r20) the second round's starting figure and sign-off's own slack both read +0.136 ns. Each round's
antenna diodes and their reroute run in an OpenROAD session of their own (`flow/antenna.tcl`, at
most two rounds): in the session that had just routed the round, the reroute after 169 diodes had
not converged after 70 minutes, and in a fresh session it came to no violation in 20
(runs/r24_antenna_session.rst).

## Open items and known weaknesses of release 1.3

- `ID` reads version 2 as in release 1.2, so software cannot tell 1.3 from 1.2 by the register
  port. The version stays at 2 to keep the change to the reset behaviour at the ports alone.
- The reset-phase checks of the patched unit tests run at RTL only, in Verilator. Three of them
  (`cfg_ack`, `dm_ready` and `res_valid` rising and falling with no edge between) see a pulse that
  starts and ends in one time step, which another simulator may not show; the `cfg_rdata` check
  does not depend on it. The ECO netlist rests on sign-off's equivalence proof, and the locked
  top-level testbench does not reach the reset phases that the mend changes.
- Sign-off's frozen figures give 3 cells added on the ECO database, although its placement and
  base-layer items find no change and the ECO stage checks that every instance keeps its master,
  place, orientation and status. The 3 are most likely the three spare tie cells, the only used
  spares that had no connection at all in 1.1 (runs/r27_release_1_2.rst). That is read from the
  netlists, not from the sign-off command's own account of the figure.
- Sign-off counts 67 nets rerouted where the stage rerouted 59: the wiring report names the 8 more,
  neighbours whose routes the detailed router changed (runs/r28_release_1_3.rst).
- The ECO's chains of spare inverters were sized for slew and for the antenna rule by two trials
  (runs/r28_release_1_3.rst). The stage reports an antenna count but does not fail on it, and
  sign-off's antenna check is the one that judges it.
- The top-level testbench's end-of-run count check has no modulo 65,536, and no case reaches the
  wrap (doc/design_review.rst, C3); the wrap is tested in the patched control unit test only, at
  RTL.
- The two sign-offs of `make signoff` each write their rows of runs/signoff.csv. In runs r27 and r28
  they ended minutes apart and both configurations' rows were kept; two runs that end in the same
  moment were not tried.
- The ECO stage's own timing reads shift hold as +0.042 ns where sign-off reads +0.028 ns on the
  same path; the stage's extraction is its own, and sign-off's figure is the one that counts.
- Interface figures from `scripts/measure_interface.sh` (processing and trigger latency, `dm_ready`
  stretches) come from back-to-back carrier delivery in every pair of modes; other `dm_valid`
  patterns and the saturated symbol count in 4K and 8K were not simulated.
- The TxID reach tables come from a noiseless sweep with one path per group, and count a path as
  confirmed only within one tap of its nearest tap, which makes most of the misses at the band
  edges of J = 1,024 (Specification, TxID check).
- Release 1.1's weaknesses below hold for 1.3 unchanged: a metal-only change cannot move cells, so
  the group 1 bank input logic in the group 2 channel, shift hold of +0.028 ns and insertion of
  2.451 ns against the 2.4 ns aim stay as they are.

## Known weaknesses of release 1.1

- Global placement counts wire length as if the macros were not there, and put the input logic of
  69 of the 148 bank input registers in the group 1 channel into the group 2 channel, 580 um away
  behind two SRAMs (`3_place.odb` of run r23, the same placement as r25). Each such net runs about
  1,000 to 1,400 um round the macros' west ends. These nets crowd the channel mouths, are most of
  the repair rounds' antenna nets and hold their slowest routing tiles (runs/r24_antenna_session.rst).
  Timing, DRC and antennas pass with them. Keeping each group's input logic in its own channel is
  left to a later release, to be judged at placement and global route.
- clk_dsp insertion delay is 2.451 ns against the aim of 2.4 ns (limit 2.7 ns); the tree was not
  worked further in this release.
- Hold in shift is +0.028 ns, at `dsp_reset_sync/stages[0]` from `rst_dsp_n`, whose capture clock
  arrives 0.117 ns after the reference register (at the mean arrival) that the port budget counts
  from; release 1.0 had +0.081 ns. The repair rounds ask for 0.08 ns and left this path as it was.
- Mutant survivors, the reset assertion order and the reviews' open points are listed in
  doc/design_review.rst.

## Tools

The project needs the `signoff` command, whose SIGNOFF PASS is the only sign-off, and OpenROAD
with OpenROAD-flow-scripts, Yosys (with its built-in `read_slang`), Verilator, Icarus Verilog,
KLayout with its Python module, and the IHP SG13G2 PDK under `$PDK_ROOT`. The model and its
tests need Python 3 with NumPy and pytest.

## Use

| command | what it does |
|---|---|
| `.ci/run` | the test command: installs what it needs, then `make ci` |
| `make model-test` | reference model tests |
| `make cases` | regenerates `tests/cases/` from the model |
| `make units` | unit testbenches of the four RTL groups |
| `make bench` | the top-level testbench runs, as sign-off runs them |
| `make four-state` | Icarus run in which no control output may be unknown after reset |
| `make kit`, `make kit-check`, `make kit-check-faults` | the updated kit's copies of the extraction rules and technology LEF under `build/kit/`, their check, and the check seen failing on two bad copies |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `repair`, `final` | the flow stages on the updated kit, each saved under `build/flow/` |
| `make check-floorplan` | holds the placed database to the floorplan, scan and spare-cell targets |
| `make early` | `signoff run --early` on the placed database |
| `make clock-report` | insertion delay, skew and SRAM clock offsets on a database with the tree, at the updated kit's slow corner: sign-off's SPEF if `CLOCK_SPEF` names one, else its own extraction with the updated rules (routed) or the flow's estimates (before routing) |
| `make views` | hand-off views of release 1.1 in `build/views/` and of the ECO in `build/views_eco/`: GDS, LEF, Liberty and SPEF per corner on the updated rules, netlist, SDC with the reference registers written out, pin list, each set's check, and the ECO's LEF and pin list held identical to 1.1's; `make views VIEWS_ONE_SET=1` builds 1.1's set alone |
| `make views-check-sdc-source` | the SDC check seen failing on a copy of `tlde.sdc` that sources the sign-off command's helper |
| `make views-eco` | the ECO's set alone, once 1.1's is built |
| `make views-eco-check-moved-pin` | that comparison seen failing on a pin shifted by 0.5 um |
| `make signoff` | the whole chain to GDS for release 1.1 and the release 1.3 ECO, both sign-offs side by side with `--record`, both sets of views and the patched copy's tests while they run, and our own scripts on both databases |
| `make eco-source`, `eco-units`, `eco-bench` | the patched copy of release 1.3 under `build/eco/src`, its unit tests, model tests and top-level testbench |
| `make eco-synth`, `make eco` | the flow's synthesis of the patched copy, and the ECO stage on `build/flow/6_final.odb`: spare-gate patch, incremental route, GDS, timing of the changed paths, the wiring report and a picture |
| `make eco-wiring`, `make eco-wiring-check-unchanged` | the nets whose routing the ECO changed, 1.1's final DEF against the ECO's, held to the stage's log; and that check seen failing on 1.1's DEF against itself |
| `make release` | `signoff run --release` on `tlde` and `tlde_eco`, after `make signoff` has recorded them |
| `scripts/measure_interface.sh` | the interface's latency and `dm_ready` figures, simulated on the RTL over every pair of modes (`MEASURE_DIR`, `MEASURE_JOBS`) |
| `scripts/txid_reach.py` | the specification's TxID reach tables, swept on the model with pilots at `--amplitude` (1,000 by default, as the channel model) (83 minutes at 4 `--processes`; `--print-only` reprints from `scripts/txid_reach.json`) |

`build/` is a link to a folder under `/var/cache`, made by hand and never committed. Every stage
reruns when the content of its inputs changes. CI first writes the kit's copies and runs their
check and its fault cases, then the model tests, the unit tests, sign-off's lock, design, bench,
coverage and mutant checks, the flow through placement, the early sign-off on the placed database
and the floorplan check, and since release 1.2 the patched copy's unit tests and sign-off's lock,
design, bench, coverage and mutant checks on `tlde_eco`. A dry run of commit b01646b in a fresh
clone with an empty HOME passed the seven steps of that time in 23 minutes. CI of the landings at
commits 9e1d5a6 and 83176a3, with the two ECO steps, passed in 38 and 41 minutes (2,275 s and
2,469 s). A dry run of commit 264a056 (release 1.3's tests) in a fresh clone with an empty HOME
passed every step in 17 minutes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `model/` | the bit-exact reference model and the channel generator |
| `tb/`, `tests/` | the top-level testbench, unit testbenches, model tests, the four-state run and generated cases |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `scripts/` | our own checks and generators |
| `signoff/` | sign-off configuration, the locked limits, the IR-drop feed points and the pending list |
| `eco/` | release 1.3's RTL, model, test and testbench patches on release 1.1, and the make fragment that builds the patched copy |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
