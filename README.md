# tlde: DVB-T2 MISO level and delay estimator

`tlde` is the per-transmitter level and delay estimator of our single-frequency-network
measurement receiver. It takes the demodulator's carriers after the FFT, keeps the two most
recent scattered pilots of every grid carrier in four SRAMs, and after every second data symbol
turns them into a 1,024-tap delay profile for each MISO transmitter group. It then lists the
strongest taps of each group, runs the identification check on each listed tap, and streams both
lists to the measurement processor. It is one flat block on IHP SG13G2 at 120 MHz with eight SRAM
macros.

![Routed and repaired tlde at the 53% outline, cells colored by unit (run r17)](runs/r17_final.png)

**Status: not signed off.** `make signoff` was run from a clean checkout of commit 3f46a21 (run
r17, runs/r17_clean_checkout_signoff.rst). On the new outline (core 2,550.72 x 1,700.4 um, 53.0%
utilization once routed) the verdict is SIGNOFF FAIL: 26 checks pass, DRC, LVS, antennas, IR
drop and the die-area goal among them, and setup and hold are met in both modes (+0.233 ns setup
at the slow corner, +0.081 ns hold at the fast one). The slack and record checks fail only because
two pending rows no longer covered a miss (both rows are now removed), and the electrical check
stays open with 2 slew and 4 capacitance pins (the scan inputs' AND gates in shift among them),
which the repair stage now repairs with a margin and in shift mode too (commit 780fb08, not yet
through a whole run). runs/signoff.csv comes from this run. Our own clock report passes: 2.428 ns of insertion delay (aim 2.4 ns, limit 2.7) and
0.499 ns of skew. The kit-update ECO is scripted (`flow/eco.tcl`) and has run on the earlier
frozen database of r15 (run r18) and on r17's (run r19). On r17's it changes 0.11% of the cells,
keeps setup at +0.166 ns and hold at +0.081 ns with the updated rules, and meets every own ECO
target (2.496 ns insertion, 0.517 ns skew); a partial sign-off leaves one capacitance pin at
317 fF, and DRC, power and the function runs were not run on it. Release 1.0 is not marked,
because neither configuration is signed off.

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
r17 the second round's starting figure and sign-off's own slack of that database agree to 1 ps.

## Targets and results

| target | specification | frozen design, run r17 | ECO on r17's frozen database, run r19 |
|---|---|---|---|
| clk_dsp setup, slow corner, OCV 5% | 8.333 ns | WNS +0.233 ns (aim +0.15) | WNS +0.166 ns with the updated rules (sign-off) |
| hold, fast corner | met | +0.081 ns in func and shift | +0.081 ns |
| throughput | both lists within 14,000 cycles | 13,512 cycles, worst pair (bench) | unchanged netlist function |
| size | about 33,000 cells planned | 61,304 cells after synthesis, the measured size (Specification, Cell count) | |
| PEAK_DEPTH | 8 to 16, planned 12 | 8, the end nearest the plan | |
| utilization | 53% | 53.0% routed (floorplan check) | |
| die area goal | 4.30 to 4.55 mm2 | 4.430 mm2 | 4.430 mm2 |
| clk_dsp insertion delay | at most 2.7 ns (aim 2.4) | 2.428 ns (aim missed by 0.028 ns); 2.496 ns with 10% more wire capacitance | 2.496 ns |
| clk_dsp skew | at most 0.6 ns | 0.499 ns; 0.514 ns with 10% more wire capacitance | 0.517 ns |
| SRAM clock pins | 1.1 to 1.4 ns early, within 0.1 ns | 1.167 to 1.266 ns, spread 0.099 ns | |
| static IR drop, power | 3% per rail | pass at 56.5 mW (sign-off) | |
| scan | 8 chains, balanced within 5% | 135 + 7 chains of 1,038 flops | |
| group separation | -35 dB, or the per-mode bound | every mode at its bound (Specification, Separable window) | |
| TxID | identifies the sending transmitter | 2.0 to 4.0% missed, 1.5 to 2.0% false in 2K PP1 at 10 dB (model, three seeds) | |
| banned cells (kit update) | none | 0 | 0 |
| cells changed by the ECO | at most 8% | | 0.11% (78 of 72,073) |
| DRC, LVS, antennas | clean | pass | LVS and antennas pass, DRC not run |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL (two stale pending rows; electrical open) | SIGNOFF FAIL (partial run: 1 capacitance pin at 317 fF; DRC, power and function runs not run) |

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
