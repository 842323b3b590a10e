=============
Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no part in it. Each
finding below comes with the concrete case that fails, and the specification carries every fix. The
second review came after the first fixes and changed the pilot store, the group separation and the
symbol index, so three fixes of the first review were replaced, as noted in their rows. Case S3
stays open, and the rework that followed the second review has not been reviewed (L1).

First review
============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - All pilots of one symbol share the group-2 sign because Dy is even, so with sum and
       difference within a symbol a group-2 tap of 0.5 comes out at 0.10 and a group-1 echo shows as
       a phantom group-2 tap at -8.6 dB.
     - high
     - Sum and difference are taken between grid carriers of opposite symbol parity after time
       interpolation. Replaced by S1 and S4.
     - ``tests/cases/groups`` (group-2-only and group-1-echo-only channels, each list checked for the
       tap and for no phantom)
   * - R2
     - P2 symbols, frame ends, a pattern change or the first runs after reset leave symbols of
       another frame or pattern in the ring, read at the wrong pilot offsets.
     - high
     - Mode and pattern are loaded at ``dm_frame_first``, nothing is stored after reset until then,
       and a run needs enough symbols of the current frame. Now d >= 2 Dy - 1 of the same frame
       (S4).
     - ``tests/cases/frames`` (run right after reset, 9-symbol frame, pattern and FFT change at a
       frame start), gate simulation from random and all-ones memory
   * - R3
     - The read-before-write interlock deadlocks once a trigger is dropped in 2K at one carrier per
       cycle, and it blocks the first write after reset.
     - high
     - The interlock applies only while a run's interpolation holds the store and releases each word
       on its read.
     - No deadlock and the counts are right. In ``tests/cases/burst`` (2K PP2 with no idle cycles)
       5 of 7 triggers are dropped, ``DROP_COUNT`` and ``RUN_COUNT`` match, and ``dm_ready`` never
       fell with a carrier waiting in any of the nine bench runs, because the interpolator always
       reads a word before the combiner reaches it. The interlock itself holds writes only in the
       front unit test, whose monitor checks that no word is written before it is read.
   * - R4
     - A pin register on ``res_ready`` repeats a word at the first transfer or loses one when ready
       falls.
     - high
     - ``res_ready`` drives the output and skid load enables directly, and every other port is
       registered at the pin.
     - testbench run with random ``res_ready`` back-pressure, every word checked once and in order
   * - R5
     - The butterfly loop as first drawn has 8 edges, over the 7-cycle limit.
     - medium
     - Add, subtract, scale and round share one stage, so the loop is 7 edges.
     - assertion in the transform on the read-to-write-back distance, the two-port wrapper's
       same-address assertion, and the hazard monitor of the transform's unit test, since stages
       now follow without a gap
   * - R6
     - The macro stacks overhang their regions by 0.49 um and leave no rows in the channels once a
       40 um halo is applied, where about 18,000 um2 of channel registers must sit.
     - high
     - New coordinates, 120 and 130 um channels and 10 um halos at the pin edges. The row grid leaves
       25 rows in each store channel and 28 or 29 in the bank channels, still four times the need.
     - ``scripts/check_floorplan.tcl`` in CI (macros inside regions, halos, rows per channel) and the
       placement picture
   * - R7
     - With an early SRAM branch of 0.7 ns to only 8 of the 12 clock pins, SRAM data hold at the slow
       corner is -0.12 ns at the mean and -0.35 ns at the planned spread, on 384 pins.
     - high
     - All 12 SRAM clock pins on one branch taken before the center tap, 1.1 to 1.4 ns early at the
       slow corner and matched within 100 ps.
     - Clock report on the routed database of r13 with sign-off's slow extraction: the 12 pins
       1.258 to 1.294 ns ahead of the flop mean, spread 0.036 ns. Sign-off's hold check on the SRAM
       inputs passes at both corners on that database.
   * - R8
     - The clock structure costs 2.6 to 2.9 ns at the slow corner, over the 2.7 ns limit, and more
       after the ECO.
     - high
     - Six regional taps, clock gates just above the leaves, a stage budget of 2.37 ns and a frozen
       aim of 2.4 ns. As built, the H-tree reaches the six taps, the builder makes the leaf levels
       below them, and the gates are cloned down to the leaves (Specification, Clock tree).
     - Clock report on the routed database of r13 with sign-off's slow extraction: maximum
       2.645 ns, mean 2.371 ns, skew 0.560 ns, and sign-off's clock checks pass. The whole run from
       a clean checkout (r15) read 2.687 ns and 0.706 ns, over the skew limit. The aim of 2.4 ns is
       missed in both, so the ECO's 10% of wire load does not fit and this stays open.
   * - R9
     - Banned cells in the frozen design (450 to 580 sg13g2_mux4_1 and small delay cells for hold)
       use up the ECO's 8% change budget before the wire-load repair.
     - high
     - The three banned cells are don't use from the first synthesis, and hold uses
       sg13g2_dlygate4sd3_1 and buffers.
     - banned-cell count in every run record, and the ECO's change count
   * - R10
     - A clk_dsp reset in mid-read acknowledges with cleared read data, a short reset serves an
       access twice, and a clk_cfg reset in mid-write writes held address and data mixed with 0.
     - high
     - Held fields and read data have no reset, the clk_dsp side keeps its handshake state through
       its own reset, each access is served once, and the outcome of every reset case is stated
       (Interface, Resets).
     - testbench runs that reset each domain alone in mid-read and mid-write, and access in the first
       cycle after each reset ends
   * - R11
     - An asynchronously asserted reset drops ``dm_ready``, ``res_valid`` or ``cfg_ack`` inside the
       neighbour's capture window, so a carrier may count as delivered on one side only or a result
       word is torn.
     - medium
     - Resets are asserted and released on their own clock, and the ports close one cycle before the
       logic behind them.
     - testbench runs that assert each reset in mid-transfer and check the last accepted carrier and
       word
   * - R12
     - In ``func`` each ``scan_out`` is driven by a functional flop with no output delay, so 8
       endpoints are unconstrained.
     - medium
     - Each ``scan_out`` is ANDed with ``scan_en``, and so is each ``scan_in``, which ``func`` then
       holds at 0 with the test pins.
     - Early signoff on the placed design with scan: 0 unconstrained endpoints in ``func``. The
       scan shift simulation passes 512 bits through each of the 8 chains and sees ``scan_out`` at
       0 with ``scan_en`` low (commit a2698d9).
   * - R13
     - Symbols with an odd scattered-pilot count (2K PP1, 8K PP8) leave a pilot without a partner,
       and the trigger never fires or comes a symbol late.
     - medium
     - The trigger is the last pilot known from Kmax. Pairing within a symbol is gone since S4, so an
       odd count needs no rule.
     - ``tests/cases/odd_pilots``

The first review also raised smaller points that the plan took in: 920 cells per step of
``PEAK_DEPTH``, port registers within 250 ps of the mean, Metal5 stripes over the macros only,
dont_touch on the clock-gate cell, the 8K interpolation budget, the 43,000-cycle 2K pair, a rule for
ties and empty list entries, the effect of threshold and table writes during a run, ungated branches
for synchronizers and port registers, and a crossing entry for the reset bypass in ``shift``.

Second review
=============

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - S1
     - Grid carriers k and k + Dx sit at different frequencies, so their sum and difference leak
       group 1 into group 2 by an amount that grows with delay. Interpolating both lanes onto one
       grid first still leaves 0 dB of leakage at Tu/12 in PP1, measured with the model.
     - high
     - Fixed. The groups are separated after the transform by one butterfly pass whose twiddle
       removes the Dx offset at each tap. The lanes are rotated by i^j and interpolated on their own
       grids with the exact Catmull-Rom cubic, only in-band taps enter the lists, and the reported
       delay carries the offset K. The groups separate for -Tu/(8 Dx) <= tau < 3 Tu/(8 Dx), and the
       measured leakage is -38.8 dB or better up to 0.3 Tu/Dx in 2K PP1, 2K PP2, 4K PP3 and 8K PP1
       (Specification, Separable window).
     - model tests of separation, window edge, reported delay and in-band taps
       (``make model-test``), and ``tests/cases/groups``
   * - S2
     - The symbol index counted data symbols only, so pilot positions and reference signs were
       wrong by the P2 symbols of the frame.
     - high
     - Fixed. l = N_P2 + d with N_P2 = 8, 4 and 2 in 2K, 4K and 8K. Pairing still uses d.
     - every case, since a wrong offset misses every pilot, with ``tests/cases/frames`` for the first
       run of a frame
   * - S3
     - The TxID check correlates the delay profile, which holds only the channel, so two transmitters
       with different identification sequences can give equal scores, and it cannot tell them apart.
     - high
     - Open. The profile carries no identification sequence, so no change inside this block fixes
       it. The check is built and tested exactly as specified, and the specification says that it
       cannot separate transmitters.
     - model test with two sequences that give equal scores, kept as an expected failure
       (``make model-test``)
   * - S4
     - With Dy = 4 a four-symbol ring holds only one pilot per grid carrier, so time interpolation
       has nothing to interpolate.
     - high
     - Fixed. The store is indexed by grid carrier and keeps the two most recent pilots of every
       carrier, Dy symbols apart, and the interpolator brings both to one common instant. With a
       Doppler shift of 20 Hz in 8K PP1 the false taps stay at -41.8 dB.
     - model Doppler test (``make model-test``), ``tests/cases/workload`` (PP1, PP3, PP8 among its
       modes) and ``tests/cases/odd_pilots``

Changes not yet reviewed
========================

The separation rework that answered S1 and S4 changed the architecture: the pilot store by grid
carrier, the separation pass after the transform, the lane rotation, the in-band rule and the delay
offset K. It has had no independent review. It is covered only by the tests written with it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - L1
     - None known. The rework has not been reviewed by anyone outside it, so no failing case has
       been looked for.
     - open
     - A review of the rework against the requirements and the specification is still to be
       held, as for the plan.
     - model tests (``make model-test``), ``tests/cases/groups`` and ``tests/cases/workload``
