# tlde: DVB-T2 MISO level and delay estimator

`tlde` is the per-transmitter level and delay estimator of our single-frequency-network
measurement receiver. It takes the demodulator's carriers after the FFT, keeps the two most
recent scattered pilots of every grid carrier in four SRAMs, and after every second data symbol
turns them into a 1,024-tap delay profile for each MISO transmitter group. It then lists the
strongest taps of each group, runs the identification check on each listed tap, and streams both
lists to the measurement processor. It is one flat block on IHP SG13G2 at 120 MHz with eight SRAM
macros.

![Routed and repaired tlde of release 1.0 at the 53% outline, cells colored by unit (run r20)](runs/r20_final.png)

**Status: release 1.0 is signed off. Release 1.1 is being implemented and is not signed off.**
Release 1.0 (commit eba9c33, run r20) gives SIGNOFF PASS for the design `tlde` and its kit-update
ECO `tlde_eco`, and passes the release bars for both (runs/r20_signoff_pass.rst). Release 1.1
recovers area with the function unchanged bit for bit, and is built on the updated kit from
synthesis on, with design slew limits and spare cells for a later metal-only ECO. At commit 31f206b
its synthesis counts 44,541 standard cells (sign-off's size check alone) against the limit of
52,000 and the aim of 48,000, and all 11 testbench runs pass with a worst pair of 13,596 cycles
against 14,000. Its first layout (run r23, runs/r23_first_layout_1_1.rst) reached the first repair
round: global routing without overflow after a change of the horizontal layers' derating, detailed
routing without violation, +0.202 ns of setup at the slow corner on sign-off's extraction of the
routed database, hold +0.080 ns after repair, and 52.2% utilization on the routed database. Its
final database, sign-off and our own scripts on that layout have not run, so release 1.1 has no
verdict. Nothing is on the pending list.

## Releases

| release | commit | run | configurations | verdict | rebuild |
|---|---|---|---|---|---|
| 1.0 | eba9c33 | r20 | `tlde`, `tlde_eco` | SIGNOFF PASS for both, release bars passed | `git checkout eba9c33 && make signoff` |
| 1.1 | in progress | | `tlde` | no verdict yet | |

Releases are named by commit. The tag v1.0 that older text names did not reach the landed
repository. The lock has moved since release 1.0 (release 1.1's limits on the synthesized size and
the die), so a rebuild of release 1.0 run beside the current lock fails the lock check alone.
Release 1.0's ECO stage, its check and its configuration `tlde_eco` exist only at its commit.

## Targets and results

| target | specification | release 1.0, run r20 | release 1.0 ECO, run r20 | release 1.1 |
|---|---|---|---|---|
| clk_dsp setup, slow corner, OCV 5% | 8.333 ns | WNS +0.136 ns (aim +0.15) | WNS +0.169 ns | not measured yet |
| hold, fast corner | met | +0.081 ns in func and shift | +0.080 ns | not measured yet |
| slew, capacitance, fanout | library limits, and since 1.1 design slew limits of 0.80 ns (data) and 0.22 ns (clock) | no pin over the library limits (sign-off) | no pin over (sign-off) | not measured yet |
| throughput | both lists within 14,000 cycles | 13,512 cycles, worst pair (bench) | 13,512 cycles | 13,596 cycles (bench, commit 31f206b) |
| size | about 33,000 cells planned; since 1.1 at most 52,000 synthesized (aim 48,000) | 61,304 cells after synthesis with ABC's buffers, 57,806 without (Specification, Cell count) | same netlist plus 60 cells | 44,541 cells after synthesis, without ABC's buffers (commit 31f206b) |
| PEAK_DEPTH | 8 to 16, planned 12 | 8, the end nearest the plan | | 8 |
| utilization | 53% | 53.0% routed (floorplan check) | | not measured yet |
| die area | 4.30 to 4.55 mm2 in 1.0; at most 4.15 mm2 since 1.1 | 4.430 mm2 | 4.430 mm2 | 4.108 mm2 as floorplanned, not signed off yet |
| clk_dsp insertion delay | at most 2.7 ns (aim 2.4) | 2.573 ns (aim missed by 0.173 ns) | 2.644 ns | not measured yet |
| clk_dsp skew | at most 0.6 ns | 0.472 ns | 0.487 ns | not measured yet |
| SRAM clock pins | 1.1 to 1.4 ns early, within 0.1 ns | 1.237 to 1.337 ns, spread 0.099 ns | unchanged tree | not measured yet |
| static IR drop, power | 3% per rail | pass at 56.9 mW (sign-off) | pass at 57.4 mW | not measured yet |
| scan | 8 chains, balanced within 5% | 135 + 7 chains of 1,038 flops, shift simulation passes | unchanged chains | not measured yet |
| spare cells | 0.8 to 1.5% of the placed cells (floorplan check) | none | | 780 gates in 52 clusters, 1.12% of release 1.0's netlist on the 1.1 core (run r22); not measured on the 1.1 netlist yet |
| group separation | -35 dB, or the per-mode bound | every mode at its bound (Specification, Separable window) | | unchanged, the function is the same bit for bit |
| TxID | identifies the sending transmitter | 2.0 to 4.0% missed, 1.5 to 2.0% false in 2K PP1 at 10 dB (model, three seeds) | | unchanged |
| banned cells (kit update) | none | 0 | 0 | not measured yet |
| cells changed by the ECO | at most 8% | | 0.10% (71 of 72,169) | no kit-update ECO |
| DRC, LVS, antennas | clean | pass | pass | not run yet |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS | not run yet |
| release bars | `signoff run --release` | SIGNOFF PASS | SIGNOFF PASS | not run yet |

## Release 1.0 and release 1.1

Cells by unit are the flow's synthesis at PEAK_DEPTH 8 as Yosys counts them (`build/flow/synth_stat.txt`),
with ABC's buffers and each macro as one cell, at commit eba9c33 for release 1.0 and 31f206b for
release 1.1. The other figures of release 1.0 are sign-off's (runs/signoff.csv) and our clock
report's (runs/r20_signoff_pass.rst).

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
| synthesized standard cells as sign-off counts them (`synth_cells`) | 61,304, buffers included | 44,541 (sign-off's size check alone) |
| standard-cell area, routed | 1.097 mm2 | not measured yet |
| die area | 4.430 mm2 | 4.108 mm2 as floorplanned |
| wire length | 3.652 m | not measured yet |
| power | 56.9 mW | not measured yet |
| setup slack, slow corner | +0.136 ns | not measured yet |
| hold slack, fast corner | +0.081 ns | not measured yet |
| clk_dsp insertion delay, skew | 2.573 ns, 0.472 ns | not measured yet |
| throughput, worst pair | 13,512 cycles | 13,596 cycles (commit 31f206b) |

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
Our own clock report reads sign-off's slow SPEF on a routed database. The repair stage runs two
rounds, each timed from sign-off's extraction of the database it starts from; in release 1.0 (run
r20) the second round's starting figure and sign-off's own slack both read +0.136 ns.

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
| `make clock-report` | insertion delay, skew and SRAM clock offsets on a database with the tree |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF per corner on the updated rules, netlist, SDC, pin list, and their check |
| `make signoff` | the whole chain to GDS and views, the `signoff` command and our own scripts |
| `make release` | `signoff run --release` on `tlde`, after `make signoff` has recorded it |

`build/` is a link to a folder under `/var/cache`, made by hand and never committed. Every stage
reruns when the content of its inputs changes. CI first writes the kit's copies and runs their
check and its fault cases, then the model tests, the unit tests, sign-off's lock, design, bench,
coverage and mutant checks, the flow through placement, the early sign-off on the placed database
and the floorplan check. A dry run of commit 783ebac in a fresh clone with an empty HOME took 27
minutes, 13 of them in the flow through placement.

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
| `eco/` | notes on metal-only changes to a signed-off layout; it carries no RTL or test patch |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
