# tlde: DVB-T2 MISO level and delay estimator

`tlde` is the per-transmitter level and delay estimator of our single-frequency-network
measurement receiver. It takes the demodulator's carriers after the FFT, keeps the two most
recent scattered pilots of every grid carrier in four SRAMs, and after every second data symbol
turns them into a 1,024-tap delay profile for each MISO transmitter group. It then lists the
strongest taps of each group, runs the identification check on each listed tap, and streams both
lists to the measurement processor. It is one flat block on IHP SG13G2 at 120 MHz with eight SRAM
macros.

![Routed tlde, cells colored by unit](runs/r09_final.png)

**Status: not signed off.** The design has been taken from RTL to a routed database and GDS,
and the whole `signoff` run has been made on it (runs/r10_first_signoff.rst). Timing,
electrical limits, antennas and clock-pin slew still fail, utilization is over its target, and
the ECO for the kit update has not started. Every open item stands in `signoff/pending`.

The RTL is frozen at commit 856fa55. From there on an RTL change needs a reason from a report,
a review or a failing test, given in its commit message. One such change followed: the
interpolator's step register now holds only its variable bits, because sign-off's rtl check found
its constant bit without a reset (commit c8ffdbd). The rtl, equivalence, design and bench checks
pass on it. The routed figures below come from the netlist before that change, and no layout of
the changed netlist has been routed yet.

Since the first sign-off run the flow's wire estimates scale capacitance as sign-off's
extraction does (1.12 at the slow corner, 0.88 at the fast one, `flow/rc.tcl`), so that repair
aims at sign-off's slack rather than one 0.6 ns more optimistic. The designed six-tap clock
H-tree, a repair stage on the detailed-routed database with sign-off's parasitics, and a
placement that keeps unrelated logic out of the macro channels are not in the flow yet.

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| clk_dsp setup, slow corner, OCV 5% | 8.333 ns | WNS -1.291 ns, 354 endpoints (open) | sign-off, runs/r10 |
| hold, fast corner | met | func met; shift -0.030 ns on scan_in[7] (open) | sign-off, runs/r10 |
| throughput | both lists within 14,000 cycles | 13,512 cycles, worst pair | bench run workload |
| size | about 33,000 cells | 60,229 cells after synthesis | runs/r03 |
| PEAK_DEPTH | 8 to 16, planned 12 | 8, the end nearest the plan | runs/r03 |
| utilization | 53% | 58.5% placed with scan, 60.4% final (open) | runs/r08, sign-off runs/r10 |
| clk_dsp insertion delay | at most 2.7 ns (aim 2.4) | 2.564 ns max, routed | scripts/clock_report.tcl, runs/r09 |
| clk_dsp skew | at most 0.6 ns | 0.585 ns, routed | scripts/clock_report.tcl, runs/r09 |
| SRAM clock pins | 1.1 to 1.4 ns early, within 0.1 ns | 1.193 to 1.236 ns | scripts/clock_report.tcl, runs/r09 |
| static IR drop | 3% per rail | 0.154% (1.8 mV) at 53.0 mW | sign-off, runs/r10 |
| scan | 8 chains, balanced within 5% | 135 + 7 chains of 1,014 to 1,020 flops | runs/r08 |
| group separation | not stated | -38.8 dB or better inside the window | model tests, runs/r01 |
| banned cells (kit update) | none | 0 | floorplan check |
| DRC, LVS | clean | pass | sign-off, runs/r10 |
| sign-off | SIGNOFF PASS | SIGNOFF FAIL, first run | sign-off, runs/r10 |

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
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | the flow stages, each saved under `build/flow/` |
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
