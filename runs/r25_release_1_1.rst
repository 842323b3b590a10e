r25: make signoff from a clean checkout, SIGNOFF PASS for release 1.1
======================================================================

``make signoff`` ran in a fresh clone of commit 97790ec with an empty build folder at 8 threads,
from 03:16 to 06:49 UTC: the kit copies, synthesis, floorplan, placement with the spare cells,
tree, routing, two repair rounds timed from sign-off's extraction, each with its antenna round in
a session of its own, GDS, the hand-off views and their check, then the ``signoff`` command with
``--record`` and our own scripts on the final database. Nothing was pulled into the checkout
during the build. The make ended with status 0 after 212 minutes.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - synthesis
     - 47,230 cells with ABC's buffers, 44,549 without (``synth_stat.txt`` identical to commit 31f206b's)
   * - placement
     - 187 pin registers held at their pins; 780 spare gates in 52 clusters; chains of 135, 6 x 831 and 832 flops
   * - tree (placement estimates)
     - mean 2.207, max 2.401, skew 0.444 ns, SRAM offset 1.124 ns; setup +0.081, hold +0.053 ns
   * - global route
     - no overflow; after repair -0.102 ns (estimates)
   * - detailed route
     - no violation; 16 antenna nets left to the repair rounds
   * - repair round 1, start (sign-off's extraction of ``5_route``)
     - setup +0.202 ns, hold +0.049 ns
   * - repair round 1
     - 83 macro-input buffers, 30 drive buffers, 8 port buffers, 51 hold buffers, 264 cells changed,
       300 nets rerouted in 1,925 s; antenna round: 74 nets, 0 left, 1,496 s, no routing violation
   * - repair round 2, start (sign-off's extraction of ``5_3_repair``)
     - setup +0.221 ns, hold +0.079 ns (func), +0.029 ns (shift)
   * - repair round 2
     - 3 macro-input buffers, 5 drive buffers, 1 port buffer, 27 cells changed, 34 nets rerouted in
       520 s; no antenna net; no slew, capacitance or fanout violator

Each round's closing figure lies within 50 ps of sign-off's extraction of its output: round 1
closed at +0.202 ns of setup and +0.080 ns of func hold, and sign-off's extraction of its database
read +0.221 ns and +0.079 ns (19 and 1 ps apart); round 2 closed at +0.221 ns and +0.084 ns, and
sign-off's final figures are +0.220 ns and +0.083 ns. In shift the rounds read +0.028 and
+0.029 ns of hold, and sign-off +0.028 ns. The hand-off views were built and their check passed
(``views check passed``; 217 pins, clk_dsp to ``res_data[0]`` 2.428 ns in ``tlde_slow.lib``).
The final DEF is identical byte for byte to that of the scratch run r24 on r23's database.

Sign-off
--------

``signoff run signoff/tlde.toml --record -j 8``::

  SIGNOFF PASS tlde: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
  figures: bench_list_cycles=13596 synth_cells=44541 die_area_um2=4.1085e+06 core_area_um2=4.0193e+06 cell_area_um2=8.9986e+05 wire_length_um=3.012e+06 power_mw=46.139 period_ns=8.333 setup_slack_ns=0.22012 hold_slack_ns=0.028304 timed_endpoints=31598 exceptions=14 excepted_endpoints=3696 max_delays_ns=68.333

The sign-off wrote its 14 figures of ``tlde`` to runs/signoff.csv, which is committed with this
record; the rows of ``tlde_eco`` in that file are release 1.0's and stay as they were. Both goals
pass: ``synth_cells`` 44,541 against at most 52,000 and ``die_area_um2`` 4,108,458
against at most 4,150,000. The repair round's figure at the start of round 2 (+0.221 ns) and
sign-off's setup slack of the final database (+0.220 ns) agree within 1 ps, and its shift hold
(+0.029 ns) and sign-off's (+0.028 ns) as well. The worst setup path runs from a profile bank's
read register through the TxID ring's adder (``banks/reader_bank_dout[0]`` to
``txid/ring_re[83]``). The worst hold path is in shift at the fast corner, from ``rst_dsp_n`` to
``dsp_reset_sync/stages[0]``, whose capture clock arrives 0.117 ns after the register that the
port budget counts from.

Our own scripts on the final database (the make's log, condensed: the twelve SRAM lines and the
floorplan check's 77 items are summed up in one line each)::

  5818 flip-flops, 285 clock gates, flip-flop mean 2.241 ns
  insertion delay, max                            2.451         <= 2.7  PASS
  skew                                            0.526         <= 0.6  PASS
  SRAM clock pins 1.172 to 1.213 ns ahead of the flip-flop mean   1.1 to 1.4  PASS (all 12)
  SRAM arrival spread                             0.042         <= 0.1  PASS
  check_floorplan: all passed   (die 4,108,458 um2, utilization 52.3%, 780 spare gates, 1.35%
                                 of 57,763 cells, no banned cell, 8 chains, clk_dsp spread 0.12%)
  SCAN SHIFT PASS: 8 chains, lengths 135 831 831 831 832 831 831 831, 4096 bits checked
  FOUR-STATE PASS

Release bars
------------

After the record was committed (commit 2544c57, which differs from 97790ec only in documents, run
records, the routed picture and runs/signoff.csv), the same checkout was brought to that commit
and ``make release`` ran there on the same databases, with ``SIGNOFF_THREADS=14`` since nothing
else was running (``signoff run signoff/tlde.toml --release -j 14``), in 25 minutes::

  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF PASS tlde: 30 passed; not applicable: frozen, rebuilt, levels, faults

This is release 1.1.

Release 1.0 and release 1.1
---------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0, run r20
     - release 1.1, run r25
   * - synthesized cells (Yosys, with ABC's buffers; without)
     - 61,304; 57,806
     - 47,230; 44,549 (sign-off's ``synth_cells`` 44,541)
   * - interpolator, TxID check, register bank and port, result stream (cells, with buffers)
     - 19,846, 11,140, 4,054, 2,393
     - 10,374, 8,085, 2,689, 2,268
   * - standard-cell area, routed
     - 1.097 mm2
     - 0.900 mm2
   * - die
     - 4.430 mm2
     - 4.108 mm2
   * - wire length
     - 3.652 m
     - 3.012 m
   * - power (workload)
     - 56.9 mW
     - 46.1 mW
   * - setup slack, slow corner
     - +0.136 ns
     - +0.220 ns
   * - hold slack, fast corner
     - +0.081 ns
     - +0.028 ns (shift), +0.083 ns (func)
   * - clk_dsp insertion delay, skew (our clock report)
     - 2.573 ns, 0.472 ns
     - 2.451 ns, 0.526 ns
   * - throughput, worst pair (bench)
     - 13,512 cycles
     - 13,596 cycles

The other units (combiner, store, transform, mode constants, peak search, run engine) are within
a few cells of release 1.0 (README, Release 1.0 and release 1.1).

Misses and weaknesses
---------------------

* clk_dsp insertion delay is 2.451 ns against the aim of 2.4 ns (limit 2.7 ns).
* Shift hold is +0.028 ns against release 1.0's +0.081 ns; the repair rounds' hold margin of
  0.08 ns left that path unchanged.
* The input logic of 69 of the group 1 channel's 148 bank input registers lies in the group 2
  channel (runs/r24_antenna_session.rst).

``runs/r25_final.png`` is the final database with its cells colored by unit.
