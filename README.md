# tlde: DVB-T2 MISO level and delay estimator

`tlde` is the per-transmitter level and delay estimator of our single-frequency-network
measurement receiver. It takes the demodulator's carriers after the FFT, keeps the two most
recent scattered pilots of every grid carrier in four SRAMs, and after every second data symbol
turns them into a 1,024-tap delay profile for each MISO transmitter group. It then lists the
strongest taps of each group, runs the identification check on each listed tap, and streams both
lists to the measurement processor. It is one flat block on IHP SG13G2 at 120 MHz with eight SRAM
macros.

![Routed and repaired tlde at the 53% outline, cells colored by unit (run r20)](runs/r20_final.png)

**Status: release 1.0, signed off (SIGNOFF PASS) for both configurations, tag v1.0 at commit eba9c33.**
`make signoff` ran from a clean checkout of commit 6855daa (run r20, runs/r20_signoff_pass.rst):
the frozen design `tlde` and the kit-update ECO `tlde_eco` both give SIGNOFF PASS with
`--record`, and runs/signoff.csv comes from that run. The frozen design meets setup at +0.136 ns
(slow corner) and hold at +0.081 ns (fast corner) with no slew, capacitance or fanout violator;
the ECO, with the updated extraction rules, meets +0.169 ns and +0.080 ns and changes 0.10% of the
standard cells. Our own scripts pass on both databases: clock report (2.573 ns insertion, 0.472 ns
skew; ECO 2.644 and 0.487 ns), floorplan check (53.0% utilization, die 4.43 mm2), scan shift through
all 8 chains, the four-state run, and the ECO's own targets. The make itself ended with an error,
because it was started with `--record --release`, which the sign-off command refuses; the two
sign-offs and our clock report and ECO check were run by hand in the same checkout with
`make signoff`'s own command lines (the record says so). Two aims are missed inside their limits:
2.573 ns of insertion delay against the 2.4 ns aim (limit 2.7 ns), and +0.136 ns of setup against the
+0.15 ns aim. Release 1.0: `signoff run --release` (what `make release` runs) on both databases of run r20, in the
same checkout at commit eba9c33 (6855daa plus the Makefile's release target, the eco-check order, two documentation files
and the record of r20; no input of the flow or of sign-off's configurations differs), gives
SIGNOFF PASS tlde (30 passed) and SIGNOFF PASS tlde_eco (31 passed), with every recorded figure
matching runs/signoff.csv. Commit eba9c33 is tagged v1.0. Nothing is on the pending list.

The RTL is frozen at commit 856fa55. From there on an RTL change needs a reason from a report,
a review or a failing test, given in its commit message. Two such changes followed: the
interpolator's step register holds only its variable bits, because sign-off's rtl check found
its constant bit without a reset (commit c8ffdbd), and the TxID check was redesigned to identify
transmitters, answering the second review's case 3 (commit 3f46a21, reviewed before its RTL,
doc/design_review.rst). Mutants and coverage ran again on it and pass.

The flow's wire estimates scale capacitance as sign-off's extraction does (1.12 at the slow
corner, 0.88 at the fast one, `flow/rc.tcl`), and clock wires are estimated with the routed
trunk's figures. Our own clock report reads sign-off's slow SPEF on a routed database. The repair
stage runs two rounds, each timed from sign-off's extraction of the database it starts from; in
r17 the second round's starting figure and sign-off's own slack of that database agree to 1 ps, and in r20 both read +0.136 ns.

## Targets and results

| target | specification | frozen design, run r20 | ECO on r20's frozen database, run r20 |
|---|---|---|---|
| clk_dsp setup, slow corner, OCV 5% | 8.333 ns | WNS +0.136 ns (aim +0.15) | WNS +0.169 ns with the updated rules |
| hold, fast corner | met | +0.081 ns in func and shift | +0.080 ns |
| slew, capacitance, fanout | Liberty limits | no pin over (sign-off) | no pin over (sign-off) |
| throughput | both lists within 14,000 cycles | 13,512 cycles, worst pair (bench) | 13,512 cycles (bench) |
| size | about 33,000 cells planned | 61,304 cells after synthesis, the measured size (Specification, Cell count) | same netlist plus 60 cells |
| PEAK_DEPTH | 8 to 16, planned 12 | 8, the end nearest the plan | |
| utilization | 53% | 53.0% routed (floorplan check) | |
| die area goal | 4.30 to 4.55 mm2 | 4.430 mm2 | 4.430 mm2 |
| clk_dsp insertion delay | at most 2.7 ns (aim 2.4) | 2.573 ns (aim missed by 0.173 ns) | 2.644 ns |
| clk_dsp skew | at most 0.6 ns | 0.472 ns | 0.487 ns |
| SRAM clock pins | 1.1 to 1.4 ns early, within 0.1 ns | 1.237 to 1.337 ns, spread 0.099 ns | unchanged tree |
| static IR drop, power | 3% per rail | pass at 56.9 mW (sign-off) | pass at 57.4 mW |
| scan | 8 chains, balanced within 5% | 135 + 7 chains of 1,038 flops, shift simulation passes | unchanged chains |
| group separation | -35 dB, or the per-mode bound | every mode at its bound (Specification, Separable window) | |
| TxID | identifies the sending transmitter | 2.0 to 4.0% missed, 1.5 to 2.0% false in 2K PP1 at 10 dB (model, three seeds) | |
| banned cells (kit update) | none | 0 | 0 |
| cells changed by the ECO | at most 8% | | 0.10% (71 of 72,169) |
| DRC, LVS, antennas | clean | pass | pass |
| sign-off | SIGNOFF PASS | SIGNOFF PASS | SIGNOFF PASS |
| release bars | `signoff run --release` | SIGNOFF PASS (release 1.0) | SIGNOFF PASS (release 1.0) |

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `repair`, `final` | the flow stages, each saved under `build/flow/` |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make clock-report` | insertion delay, skew and SRAM clock offsets on a database with the tree |
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty and SPEF per corner, netlist, SDC, pin list, and their check |
| `make kit`, `make kit-check-faults` | the kit update's copies under `build/kit/`, and the check of the copies seen failing on two bad ones |
| `make eco`, `make eco-check` | the kit-update ECO on the frozen routed database in `build/eco/`, and our own ECO targets |
| `make views-eco` | the same hand-off views of the ECO database in `build/views_eco/` |
| `make signoff` | the whole chain to GDS and views, the `signoff` command and our own scripts, then the same for the ECO |
| `make release` | `signoff run --release` on both configurations, after `make signoff` has recorded them |

`build/` is a link to a folder under `/var/cache`, made by hand and never committed. Every stage
reruns when the content of its inputs changes. CI runs the model tests, the unit tests,
sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the
early sign-off on the placed database and the floorplan check, in about 25 minutes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `model/` | the bit-exact reference model and the channel generator |
| `tb/`, `tests/` | the top-level testbench, unit testbenches, model tests, the four-state run and generated cases |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `scripts/` | our own checks and generators |
| `signoff/` | sign-off configuration of the frozen design and of the ECO, the locked limits and the pending list |
| `eco/` | notes on the ECO; it carries no RTL or test patch |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
