# tlde: DVB-T2 MISO level and delay estimator

`tlde` is the per-transmitter level and delay estimator of our single-frequency-network
measurement receiver. It takes the demodulator's carriers after the FFT, keeps the two most
recent scattered pilots of every grid carrier in four SRAMs, and after every second data symbol
turns them into a 1,024-tap delay profile for each MISO transmitter group. It then lists the
strongest taps of each group, runs the identification check on each listed tap, and streams both
lists to the measurement processor. It is one flat block on IHP SG13G2 at 120 MHz with eight SRAM
macros.

![Placed tlde, cells colored by unit](runs/r07_place.png)

**Status: not signed off.** The RTL, model, testbench, constraints and the flow through
placement are in place. Scan, clock tree, routing, the whole sign-off run and the ECO are not
done yet. Every open item is listed in `signoff/pending` and below.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| clk_dsp setup, slow corner | 8.333 ns, OCV 5%, uncertainty 0.25 ns | WNS -0.072 ns at placement, ideal clocks, one endpoint | runs/r07 |
| hold, fast corner | met | -0.313 ns at placement, not repaired before the clock tree | runs/r07 |
| throughput | both lists within 14,000 cycles | 13,512 cycles, worst pair | bench run workload at 856fa55 |
| size | about 33,000 cells | 60,229 cells after synthesis | runs/r03 |
| utilization | 53% | 55.4% at placement (open) | runs/r07 |
| PEAK_DEPTH | 8 to 16, planned 12 | 8 | runs/r03 |
| group separation | not stated | -38.8 dB or better inside the window | model tests, runs/r01 |
| clk_dsp insertion delay, skew | 2.7 ns, 0.6 ns | no clock tree yet | |
| static IR drop | 3% per rail | not run | |
| banned cells (kit update) | none | 0 | floorplan check |
| sign-off | SIGNOFF PASS | not run on a routed database | |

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
| `make synth`, `make floorplan`, `make place` | the flow stages, each saved under `build/flow/` |
| `make check-floorplan` | holds the placed database to the floorplan and scan targets |
| `make early` | `signoff run --early` on the placed database |
| `make function` | sign-off's function group: bench, gate simulation, coverage, mutants |

`build/` is a link to a folder under `/var/cache`, made by hand and never committed. Every stage
reruns when the content of its inputs changes.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file |
| `model/` | the bit-exact reference model and the channel generator |
| `tb/`, `tests/` | the top-level testbench, unit testbenches, model tests and generated cases |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | ORFS synthesis settings and our own OpenROAD stages |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `doc/` | specification, interface, design review and integration notes |
| `runs/` | the table of runs and a record of each run that decided something |
