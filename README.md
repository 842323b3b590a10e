# tlde: DVB-T2 MISO level and delay estimator

`tlde` is the per-transmitter level and delay estimator of our single-frequency-network
measurement receiver. It takes the demodulator's carriers after the FFT, keeps the two most
recent scattered pilots of every grid carrier in four SRAMs, and after every second data symbol
turns them into a 1,024-tap delay profile for each MISO transmitter group. It then lists the
strongest taps of each group, runs the identification check on each listed tap, and streams both
lists to the measurement processor. It is one flat block on IHP SG13G2 at 120 MHz with eight SRAM
macros.

![Routed and repaired tlde, cells colored by unit](runs/r15_final.png)

**Status: not signed off.** `make signoff` has been run from a clean checkout
(runs/r15_clean_checkout_signoff.rst). The flow builds the planned clock H-tree to six regional
taps and repairs the routed database with sign-off's own parasitics. In that run DRC, LVS,
antennas, the function checks and sign-off's clock checks pass, and hold is met in both modes.
Setup misses by 0.323 ns on 16 endpoints, 12 slew and 3 capacitance limits are broken, our own
clock report finds 0.706 ns of skew against 0.6, and utilization (60.8% against 53%) and the
TxID check's weakness stay open, each in `signoff/pending`. The ECO for the kit update has not
started.

The RTL is frozen at commit 856fa55. From there on an RTL change needs a reason from a report,
a review or a failing test, given in its commit message. One such change followed: the
interpolator's step register now holds only its variable bits, because sign-off's rtl check found
its constant bit without a reset (commit c8ffdbd). The rtl check passes on it.

The flow's wire estimates scale capacitance as sign-off's extraction does (1.12 at the slow
corner, 0.88 at the fast one, `flow/rc.tcl`). Our own clock report reads sign-off's slow SPEF on
a routed database.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| clk_dsp setup, slow corner, OCV 5% | 8.333 ns | WNS -0.323 ns, 16 endpoints (open) | sign-off, runs/r15 |
| hold, fast corner | met | +0.077 ns in func and shift | sign-off, runs/r15 |
| throughput | both lists within 14,000 cycles | 13,512 cycles, worst pair | bench run workload |
| size | about 33,000 cells | 60,229 cells after synthesis | runs/r03 |
| PEAK_DEPTH | 8 to 16, planned 12 | 8, the end nearest the plan | runs/r03 |
| utilization | 53% | 60.8% (open) | sign-off and floorplan check, runs/r15 |
| clk_dsp insertion delay | at most 2.7 ns (aim 2.4) | 2.687 ns max (aim missed) | scripts/clock_report.tcl, runs/r15 |
| clk_dsp skew | at most 0.6 ns | 0.706 ns (open; 0.559 in r14) | scripts/clock_report.tcl, runs/r15 |
| SRAM clock pins | 1.1 to 1.4 ns early, within 0.1 ns | 1.176 to 1.195 ns, spread 0.020 ns | scripts/clock_report.tcl, runs/r15 |
| static IR drop | 3% per rail | 0.092% (1.1 mV) at 54.3 mW | sign-off, runs/r15 |
| scan | 8 chains, balanced within 5% | 135 + 7 chains of 1,014 to 1,020 flops | runs/r08 |
| group separation | not stated | -38.8 dB or better inside the window | model tests, runs/r01 |
| banned cells (kit update) | none | 0 | floorplan check |
| DRC, LVS | clean | pass | sign-off, runs/r15 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL | sign-off, runs/r15 |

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
| `make views` | hand-off views in `build/views/`: GDS, LEF, Liberty per corner, netlist, SPEF, SDC, pin list |
| `make signoff` | the whole chain to GDS, then the `signoff` command and our own scripts |

`build/` is a link to a folder under `/var/cache`, made by hand and never committed. Every stage
reruns when the content of its inputs changes. CI runs the model tests, the unit tests,
sign-off's lock, design, bench, coverage and mutant checks, the flow through placement, the
early sign-off on the placed database and the floorplan check, in about ten minutes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `model/` | the bit-exact reference model and the channel generator |
| `tb/`, `tests/` | the top-level testbench, unit testbenches, model tests, the four-state run and generated cases |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `scripts/` | our own checks and generators |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
