=============
Design review
=============

The plan was reviewed twice against the requirements by reviewers who had no part in it. Each
finding below comes with the concrete case that fails, and the specification carries every fix. The
second review came after the first fixes and changed the pilot store, the group separation and the
symbol index, so three fixes of the first review were replaced, as noted in their rows. The rework
that followed the second review was then reviewed on its own, and the TxID check was redesigned to
answer S3 and reviewed before its RTL was written. Each change of the area recovery of release 1.1
was reviewed in the same way before its RTL was written.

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
       a clean checkout (r15) read 2.687 ns and 0.706 ns, over the skew limit. Release 1.0 (run r20)
       reads 2.573 ns and 0.472 ns, and 2.644 ns and 0.487 ns after its kit-update ECO, whose check
       stays with release 1.0 at commit eba9c33. The aim of 2.4 ns is missed inside the limit.
       Release 1.1 is built on the updated kit, so the clock report on its own routed database
       covers the row, and that figure is not measured yet.
   * - R9
     - Banned cells in the frozen design (450 to 580 sg13g2_mux4_1 and small delay cells for hold)
       use up the ECO's 8% change budget before the wire-load repair.
     - high
     - The three banned cells are don't use from the first synthesis, and hold uses
       sg13g2_dlygate4sd3_1 and buffers.
     - banned-cell count in every run record, and the floorplan check's banned-cell item (run r22).
       The ECO's change count (0.10% in run r20) stays with release 1.0 at commit eba9c33, since
       release 1.1 is built on the updated kit and has no kit-update ECO.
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
     - Fixed. The block now assumes that each transmitter sends its 16 chips as a weak signature
       filter inside the guard interval, so every path carries them in the 16 taps from 8 taps
       after it. Each listed tap's window is correlated with all enabled slots of its group, the
       tap goes to the best slot, and it is confirmed when that score reaches a set fraction of the
       tap's own amplitude (Specification, TxID check).
     - model tests of own and foreign sequences, two transmitters in one group, a tap without a
       signature, and the rates at 10 dB (``make model-test``), and ``tests/cases/txid``
   * - S4
     - With Dy = 4 a four-symbol ring holds only one pilot per grid carrier, so time interpolation
       has nothing to interpolate.
     - high
     - Fixed. The store is indexed by grid carrier and keeps the two most recent pilots of every
       carrier, Dy symbols apart, and the interpolator brings both to one common instant. With a
       Doppler shift of 20 Hz in 8K PP1 the false taps stay at -41.8 dB.
     - model Doppler test (``make model-test``), ``tests/cases/workload`` (PP1, PP3, PP8 among its
       modes) and ``tests/cases/odd_pilots``

Review of the rework after the second review
============================================

The rework that answered S1, S2 and S4 (the store by grid carrier, the separation pass after the
transform, the symbol index from the first P2 symbol) was reviewed against the requirements by a
reviewer who had no part in it. Store capacity, first runs after a frame start, a pattern change
or a reset, transform hazards, the interlock, the schedule and single-domain resets held.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - F1
     - In 2K PP7 (J = 36) a lone group 2 path at 0.19 Tu/Dx falls between taps, the pass applies
       the nearest tap's twiddle 2.6 degrees off, and group 1 shows a tap at -32.7 dB, over the
       specification's -35 dB. The floor for a path between taps is about
       20 log10(pi / (2 (2J - 3))).
     - medium
     - The bound was wrong for short lanes. The specification now derives it per mode, -35 dB or
       the floor plus 2 dB where that is higher, with the measured figures by mode. Zeroing half
       the transform input for J = 36 was estimated in floating point and still missed -35 dB,
       so it was not taken (Specification, Separable window).
     - model separation tests in 2K PP5, PP6, PP7 and 8K PP2 at positions between taps
       (``make model-test``) and ``tests/cases/separation``
   * - F2
     - In 2K PP1 a path at Tu/12 lies at d = 70.625, so the strongest tap is 71 and the reported
       delay 142, not the 141 of the specification's example. K = (2J + 1) >> 3 rounds
       (2J - 3) / 8, so every reported delay carries a fixed bias.
     - low
     - The example is corrected and the bias is stated per mode, -0.375 to +0.375 steps
       (Specification, Separation pass).
     - model test on the example and the bias table (``make model-test``)

Review of the TxID rework
=========================

The redesigned TxID check was reviewed against the requirements from the specification, the
interface document and the reference model, before its RTL was written. The model follows the
specification bit for bit in 3,000 random checks with windows across 1,023 to 0, ties, slots with
equal chips, disabled slots and thresholds of 0, 255 and values with bits above [7:0]. No width
overflows. The score is at most 2^20, 16 * S needs 25 bits and amp * T at most 24. The check as
reviewed then took 16 steps of 36 cycles in each group at ``PEAK_DEPTH`` 8 and 16, which kept the
schedule at 13,509 cycles. Release 1.1 folds its accumulators into a ring of 8 and takes 618 cycles
a group (Review of the area recovery of release 1.1). The copy of the table and threshold before
each group's first step gives a defined outcome for writes during a run. An echo of one transmitter
at -6 dB, 2 to 15 taps after its main path, is confirmed with its own slot. The rate test gives the
stated counts with its own seed, and other seeds are in T6 and T7. The cases below fail. Each is
noiseless unless stated, with paths of gain 0.5 and slots 3, 5, 9 and 12 enabled with the example
sequences.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - T1
     - 2K PP1, one path with slot 3 halfway between taps at d = -60.5, ``LEVEL_THRESHOLD`` 12 dB
       under the strongest tap, which the rule for signature taps allows. The list holds
       d = -60, -61, -59 and -62, and the side taps at -9.4 and -9.8 dB are confirmed with slots
       9 and 5, which are not on air. 8K PP1 and 2K PP2 at d = -60.5, -10.5 and 30.5 give the
       same. The rate test looks only at the strongest tap near each path and does not see it.
     - high
     - An entry is confirmed only when its tap is a local peak, amp(n) >= amp(n + k) for k = -2,
       -1, 1 and 2, with amp = \|Re\| + \|Im\|. A step read 21 samples in its 36 cycles (37 in
       38 since release 1.1). The
       nine cases now confirm one tap each, with slot 3. The 2K PP1 rates of seed 31 go from 22,
       1 and 9 to 24, 1 and 9, because the strongest tap of a path halfway between taps is not
       always the peak by amp.
     - ``test_txid_between_taps_confirms_one_tap`` (the nine cases), ``test_txid_rule`` (ties and
       wrap of the peak test)
   * - T2
     - The interpolator's droop lowers the score of paths high in the band below T = 12 in more
       modes than stated. In 2K PP2 (J = 142) a path at d = 53 to 64.5 gives 16 * S / amp of 8.5
       to 11.1 for its own slot at every phase tried, so it is missed, and from d = 42 half the
       phases are missed. In 2K PP5 (J = 71) the ratio runs from 4.3 to 32.7 over the band, not
       about 10 to 20, and every path from d = 13.5 upwards is missed. The specification names no
       exception for J = 142, seven modes, and the rate test covers only J = 284 and 1,024.
     - medium
     - The specification gives by lane length the pass taps over which a noiseless path is
       confirmed at the reset threshold, and the ratio range over the band, from a model sweep in
       quarter taps at two phases. A threshold that follows the droop by tap would recover these
       paths but needs its own review, so none was added.
     - ``test_txid_reach_by_lane_length`` for J = 284 and 142
   * - T3
     - A tap without a signature up to 15 taps after a signed path is confirmed by that path's
       chips. In 2K PP1 with a path of slot 3 at d = -60 and a plain echo of gain 0.25 at d = -53,
       the echo is confirmed with slot 12, which is not on air, and at d = -56 with slot 3. A
       transmitter of gain 0.25 with slot 5 disabled at d = -58 is confirmed with slot 9. The
       specification says such a tap stays unconfirmed unless another path lies in its window,
       and names only a second path 8 to 23 taps after the listed tap.
     - medium
     - No change to the check, since the chips of a nearby path cannot be told from the tap's own.
       The specification states that a tap 1 to 15 taps after a signed path, or 8 to 23 taps
       before another path, can be confirmed by chance, with a slot that may not be on air.
     - no test, since the outcome is stated as not reliable
   * - T4
     - A path with slot 3 on tap d = -60 in 2K PP1, ``LEVEL_THRESHOLD`` 32 dB under it and
       ``PEAK_DEPTH`` 16 lists 15 signature taps, and 7 are confirmed with slots 3, 5, 9 and 12.
       The tap of chip m (m up to 7) has 8 - m chips of its own sequence at its own amplitude in
       its window, so a partial sum of 1 already gives a ratio of 16. With the path at d = -60.5
       a spread tap at d = -52 reaches -13.5 dB, above the stated -14 dB.
     - low
     - The specification states that a listed signature tap can be confirmed, gives the spread as
       -13.5 dB and asks for ``LEVEL_THRESHOLD`` above it. With the local peak rule of T1, 2 of the
       15 signature taps of this case are confirmed.
     - no test, a rule for the settings
   * - T5
     - The peak search still lists a 4-bit lag field in each list entry, which the interface no
       longer has.
     - low
     - Remove the lag field from the list entry in Peak search.
     - ``test_result_words`` for the entry word and register
   * - T6
     - ``test_txid_rates`` run with seed 77 and noise seeds from 5,000 stops in 2K PP1 at run 114.
       Its group 2 path at d = -122.49 gives taps of 4,952,018 and 5,419,850, under the test's
       level threshold of 5,644,800, so no entry lies within one tap and the test raises instead
       of counting.
     - low
     - The test counts a path that is not listed as missed, and reports that count. Seeds 77 and
       123 leave 1 and 1 paths unlisted in 2K PP1, and 2 and 3 in 8K PP1.
     - ``test_txid_rates``
   * - T7
     - The stated rates and the test's limits are the counts of seed 31 alone. With seed 123 and
       noise seeds from 9,000, 2K PP1 gives 11 misses, 2 wrong slots and 13 false confirms in 600
       paths (limits 22, 1 and 9), and 8K PP1 gives 3, 0 and 5 in 240 (limits 4, 1 and 3), with 1
       and 3 paths not listed. Seed 77 (noise seeds from 5,000) gives 10, 1 and 9, and 1, 0 and 2,
       with 1 and 2 not listed. Over the three seeds the false confirms are 31 in 1,800 paths
       (1.7%) in 2K PP1 and 10 in 720 (1.4%) in 8K PP1.
     - low
     - The specification states the rates over seeds 31, 77 and 123 with the range of one seed.
       The test runs each seed and allows 30 misses, 3 wrong slots and 16 false confirms in
       2K PP1, and 12, 2 and 8 in 8K PP1, at least a quarter above the worst seed.
     - ``test_txid_rates`` with each of the three seeds

Review of the area recovery of release 1.1
==========================================

Release 1.1 takes cells out of release 1.0 with the function unchanged bit for bit. Each of its
three changes (the interpolator's one filter, the TxID check's ring of 8 and the list selection)
was reviewed before its RTL was written, by a reviewer who had no part in it, from the
requirements, the specification, the RTL of release 1.0 and the change's proposal. The reviewers
worked concrete cases through each proposal, such as the store's read and write schedule cycle by
cycle, the TxID sequencer at each depth, the random streams of the vector generators and stand-ins
of the changed units synthesized alone, and reported only faults that they could show. Every finding
was answered before the change was merged, and the answer is the fix column below. The flow changes
of the release (the updated kit, the design slew limits, the spare cells and the outline) had no
review of this kind, and runs r21 and r22 record what was checked for them.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - I1
     - The proposed lane O interlock exempted writes of weight 0, as pass E does. That term can
       never be true for lane O. l_L = N_P2 + d is odd, so l_L + 1 is even, and symbol l_L + 1
       writes only even store indices, while lane O reads only odd ones. The term was a constant,
       its mutants would survive every test, and the planned count of harmless odd writes could
       never rise above 0.
     - medium
     - The term is dropped. Every odd index needs both of its pilots, and the specification gives
       the parity argument in place of the weight-0 one (Specification, Memories). The unit test
       counts the odd and even writes that pass on words that pass O has already read, and requires
       both above 0 (278 and 465).
     - interlock monitor of ``tests/unit/front_tb.sv`` with its own copy of the rule, and the
       mutant run
   * - I2
     - The proposal said the hold engages when a frame starts less than about 1,060 cycles after a
       trigger. A new frame's first symbol (l = N_P2, even) writes only even indices, so that is
       wrong. Worked case: a 2K PP7 run (J = 36) followed at once by a 2K PP1 frame at one carrier
       per cycle, whose second symbol writes i = 65 and 69 about 25 and 72 cycles before pass O
       reads their words. The planned stimulus of 2K PP2 then 2K PP4 never waits.
     - medium
     - Partly agreed. The weight-0 stimulus and the word-0 claim are withdrawn. The worked case does
       not reach the lane O rule once pass E's own rule is counted. The new frame's first symbol is
       paced by pass E and held on words 18 and up until pass E ends, so its second symbol starts
       after pass O has read its last word. With every carrier delivered, a new frame never reaches
       the lane O rule. The same argument leaves no odd index at or above 2J to be written while
       pass O is pending, so the store does not compare with J (the monitor still does).
     - ``front_tb.sv``: a 2K PP6 run followed at once by a 2K PP1 frame, images equal to the
       model's and every hold a write that would have destroyed a needed pilot
   * - I3
     - Once the data symbol count has saturated at 4,095 (a frame of more than 4,096 data symbols,
       which the interface allows), every later symbol has the same odd index and triggers. The
       symbol after a trigger rewrites odd indices from word 0 at once, and the lane O rule holds
       them until pass O reads word 0, so ``dm_ready`` is low for about 1,000 cycles once a run.
     - low
     - Agreed, and this is the one reachable case. The stall is stated (Specification, Memories,
       and Interface, Transfers), and it is the unit test's stimulus for the lane O rule, with the
       count forced to 4,092 in a 2K PP2 frame. The run holds writes for 1,923 cycles, and the
       longest stall is 1,024 cycles, under the testbench's 3,000. No RTL change.
     - ``front_tb.sv`` saturated-count segment, images equal to the model's,
       ``FIGURE dm_stall_longest 1024``
   * - I4
     - Figures of the proposal's schedule were wrong, although every conclusion held. Pass O reads
       one word every 4096 / (2J - 3) cycles, not 2048 / (2J - 3). The bound 2J - 3 >= Kmax / Dx - 5
       fails in 8K PP1 (2,045 against 2,267). With its row for the trigger cycle the table added to
       13,510, not 13,509.
     - low
     - Agreed. The read interval is corrected, the 8K PP1 bound is dropped, and the schedule leaves
       out the trigger cycle as the specification does.
     - ``front_tb.sv`` ``FIGURE interp_cycles 1043`` and ``odd_pass_cycles 1043``, and the testbench's
       ``FIGURE list_cycles 13512`` at commit 5d8ade6
   * - I5
     - The proposal named no document change, but Memories rule 3, the weight-0 sentence after the
       rules and the interface row on carriers during a run stop being true. During pass O
       even-index writes to unread words go through, and odd ones wait only for pass O.
     - low
     - Agreed. Rule 3 is written per pass, the no-deadlock and no-loss argument uses the parity
       rule, and the interface names pass O and the saturated-count stall.
     - this document's review of the specification and interface, and the 11 testbench logs, which
       are identical to release 1.0's line for line
   * - T8
     - The TxID proposal moves figures that the documents and tests state as exact (576 cycles a
       group, 36-cycle steps, 13,509, 491 cycles of margin, 13,512 measured, ``TXID_CYCLES = 576``
       in ``lists_tb.sv``) but named only the unit test.
     - medium
     - Fixed in scope. Only cycle counts move (``TXID_CYCLES`` to 618, ``FIGURE txid_cycles`` and
       ``list_cycles``). The generated lists of the existing cases stay byte for byte, and
       ``tests/cases/`` is untouched. The specification and README carry 618, 13,593, 407 and the
       measured 13,596. The reference model's docstring still gives 576 twice, and the model is
       locked, so it stays.
     - ``make unit-lists`` at depths 12, 8 and 16 with the lists compared with release 1.0's, and
       ``make bench`` (13,596 cycles at commit c8d3bbd)
   * - T9
     - Holding an entry's valid bit and step index one step longer leaves them set at the end of a
       group. At depth 16, with group 1's entry 15 confirmed and group 2's entry 15 valid but not
       confirmed, group 2's first step finishes group 1's step 15 again and marks group 2's entry
       15 from stale scores. The 4-bit step counter also wraps into the tail, where a step start
       would issue reads.
     - medium
     - Fixed. The previous step's valid bit is cleared at start and at the end of the tail, the
       tail is a sequencer state of its own with no step start and no read, and the ring gate uses
       the previous step's valid bit.
     - ``lists_tb`` at depth 16 with that case appended, and its strict schedule checks (a confirm
       only in count 9 of the step after its entry, including a group's first step, no read in the
       tail or in an invalid step, the read address sequence)
   * - T10
     - The planned tie case could move the vectors of the existing cases, because the generator
       draws every case from one random stream. The existing zero case ties every slot at 0 but
       cannot tell slot 3 from slot 4.
     - low
     - Fixed. The tie case is appended last with constant parameters and a random stream of its
       own. Slots 3 and 4 get equal chips with slots 0 to 2 disabled, and slots 8 and 12 with 0 to
       7 and 9 to 11 disabled, so both ties decide the slot.
     - the first 19 cases' lists compared with release 1.0's at each depth, and the model's
       expected slots (3, then 8) in the new case
   * - T11
     - The proposal's saving disagreed with its own breakdown by about a factor of two, and loading
       the ring at the first sample needs a zeroing gate at every place (8 x 42), which it left out.
     - low
     - Accepted. The estimate is replaced by measured figures: the unit alone 8,936 to 6,703 cells,
       the flow's synthesis 11,138 to 8,255 cells, flops 1,358 to 1,017.
     - ``scripts/unit_cells.sh txid_check`` and ``build/flow/synth_stat.txt``
   * - L1
     - Sharing the list selection saved nothing in stand-ins of both units synthesized alone at
       depth 8. The register bank went from 1,968 to 1,535 cells and the stream from 1,273 to
       1,807, a net growth of 15 to 101 cells against the 1,200 to 1,500 saved that the proposal
       expected.
     - medium
     - Confirmed for the indexed select of the proposal, which measured the same in the RTL. The
       stream's selection is written as one AND-OR over both lists with a one-hot match on the
       group and index, the form the register bank used. The flow's synthesis then takes the
       register bank from 3,763 to 2,398 cells and the stream from 2,393 to 2,259. The read is
       still served in its access cycle, so neither the read latency nor the crossing changes.
     - ``scripts/unit_cells.sh`` on both units, and ``make synth`` by unit
   * - L2
     - The carry-save power units also grew in a stand-in. The peak search alone went from 7,320
       to 7,860 cells with the default adders and from 7,747 to 8,155 with the flow's Kogge-Stone
       map.
     - medium
     - Confirmed, and the change is dropped. A second form with two 16-row squares per group also
       grew (9,203 to 9,910 cells with the Kogge-Stone map, 9,181 to 9,210 without), so the power
       units and lists are as in release 1.0 (Specification, Peak search).
     - ``scripts/unit_cells.sh`` with and without the Kogge-Stone map, and ``lists_tb`` unchanged
       at a peak latency of 4
   * - L3
     - The new paths from the register port's held address into the stream's word source, skid
       entry and port registers are seen only by the crossing, timing and gate-level checks, and
       the plan ran none of them. The locked testbench never reads a list while the stream sends.
     - low
     - Accepted in part. Sign-off's lock, design, bench, coverage and mutant checks pass on the
       change (lines 94.9%, branches 97.6%). The new endpoints are of the kind that the qualified
       crossing entry for the held address already covers, and that entry names no destination. The
       crossing, timing and gate-level checks need a flow database of this RTL and have not been
       run.
     - sign-off's crossings, rtl, equiv, gatesim (22 of 22 items) and slack checks on release 1.1's
       final database pass (run r25). The locked testbench still never reads a list while the
       stream sends, so gatesim does not exercise that case; ``lists_tb`` does at RTL.
   * - L4
     - A mutant that drops the read term from the stream's word-source enable survives the locked
       testbench, since no locked run reads a list while the stream sends. It falls in the
       control-logic draw of sign-off's mutant check.
     - low
     - Accepted. No locked-testbench change is possible. The unit test catches it (checked once
       with the term removed, when every word from the 18th on took the read's entry). The
       sign-off draw was run with its default seed only. It held 9 mutants in the register bank
       and the stream, all caught, and did not draw this term. It caught 29 of 30 over all modules
       and 20 of 20 in control logic.
     - ``lists_tb`` random reads in 14 of its 19 cases, and sign-off's mutants at the default seed
   * - L5
     - The documents go stale. The Cell count still gives a list-selection mux in both units, the
       group 2 stream row is no longer derived, and a list read that delays a stream word is a new
       meeting of two requests with no row.
     - low
     - Accepted. The units table, the Cell count, the stream row (20 cycles plus one per list read
       served while the source has a word, at most two) and a row for a list read while the stream
       sends are written (Specification, Schedule and throughput, and Interface, Requests that meet).
     - this document's review, and ``lists_tb`` ``FIGURE stream_read_cycles`` (2 x ``PEAK_DEPTH`` + 5
       with three reads)
   * - L6
     - Found outside the lists change. In ``rtl/tlde.v`` the reset synchronizer's output clears the
       core reset stage of its domain directly, so on assertion the clk_dsp logic enters reset in
       the same cycle as the port, not one cycle later as the specification said. The release order
       is as documented. The clk_cfg side is built the same way.
     - low
     - No change in 1.1; listed. The specification and the interface now describe the assertion as
       built. With both resets at one edge, release 1.1 lets the port registers load at the edge at
       which their reset asserts: a read can complete there and change ``cfg_rdata`` while
       ``cfg_ack`` is cleared at once, and ``dm_ready``, ``res_valid`` or ``cfg_ack`` can rise and
       fall between two edges. Release 1.3 holds those loads with the synchronizer's middle stage
       (ECO, Specification, Resets).
     - The testbench's reset runs (R11) check the pins at edges and do not see it. The patched unit
       tests of the register port, the combiner and the result stream sweep the reset over every
       clock phase around a transfer and fail on the patched copy with the gating taken out.

Review of the release 1.2 change
================================

Release 1.2 changes the function of release 1.1 in two places and makes the change in metal alone
on 1.1's routed database: ``DROP_COUNT`` and ``OVERRUN_COUNT`` wrap at 65,536 as ``RUN_COUNT`` does,
and ``ID`` reads version 2. The change was reviewed before its patch was written, by a reviewer who
had no part in it, from the specification, the interface document, the RTL and the testbenches. The
reviewer worked the cases cycle by cycle and ran a patched copy of the run engine in Icarus Verilog
for 300,000 random cycles. A count at 65,534 and at 65,535 with an increment gives 65,535 and 0. A
clear in the cycle of an increment still gives 0. A drop and an overrun never meet in one cycle,
because a drop needs a run that computes and an overrun needs one that does not, and there is one
trigger. Each trigger is exactly one of a start, a drop or an overrun, so the sum of the three
counts matched the triggers modulo 65,536 in every cycle of that run (75,055 triggers). A clk_dsp
reset clears the three counts with the trigger source, a clk_cfg reset alone leaves them, and the ID
read in the first cycle after either reset returns the constant word. The findings below were
answered before the patch was merged.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - C1
     - Version 1 stands in more places than the RTL. The cases hold 21 ID records of 0x544C_0108,
       written by the case generator from the model, whose ID is still version 1. The top-level
       testbench would fail at the first ID record of ``groups``, and the model test and the control
       unit test (0x544C_010C at depth 12) fail the same way.
     - medium
     - Accepted. The patched copy takes the model's version 2, and its cases differ from the locked
       ones in the ID records alone. The model test and the control unit test of the copy expect
       version 2.
     - ``make eco-units eco-bench``, and sign-off's bench on ``tlde_eco``
   * - C2
     - In the routed netlist bit 15 of each count is set-only (bit 15, or the low bits all ones and
       the trigger), and bits 0 to 14 take the increment through a not-all-ones term. Tying that
       term high alone takes 65,535 plus a drop to 32,768, not 0, and the RTL tests never see it.
     - medium
     - Accepted. The ECO rebuilds bit 15 of each count as bit 15 exclusive-OR the carry, from a
       spare mux2 and inverter, and moves the not-all-ones term's loads to the trigger.
     - sign-off's equivalence check of the ECO netlist against the patched RTL's synthesis
   * - C3
     - The top-level testbench's end-of-run check compares ``DROP_COUNT`` + ``OVERRUN_COUNT`` with
       the triggers less the runs without a modulo, while the interface says modulo 65,536. No case
       comes near the wrap, so the check neither fails nor covers it.
     - low
     - No change. The testbench copy keeps every check as it is, and the wrap is tested in the
       control unit test. Listed.
     - ``make eco-units`` (control unit test)
   * - C4
     - At 65,535 a clear and an increment in one cycle both give 0, so a check there cannot show
       that the clear wins. The existing clear test also reads a count while the trigger is held,
       and with a wrapping count its value then depends on the cycle that serves the read.
     - low
     - Accepted. The patched unit test clears against an increment where the two differ, for each
       count, and reads the counts only while the trigger is idle.
     - ``make eco-units`` (control unit test)
   * - C5
     - The sum property holds in every clk_dsp cycle, but software reads the three counts in three
       accesses, each served in its own cycle, so the three values it reads need not come from one
       moment.
     - low
     - Accepted. The interface and the integration notes state the property per cycle, say that
       the reads are no snapshot, and tell software to take differences per count, reading each
       again before 65,536 events of its kind.
     - this document's review
   * - C6
     - The register table still says saturating in both count rows.
     - low
     - Accepted. Release 1.2's rows say the counts wrap and any write clears.
     - this document's review

Review of release 1.1 and of the release 1.2 plan
=================================================

Release 1.1 (commit 2544c57, run r25) was read against the requirements from its README, run
records, routed picture, constraints, view rules and documents, without running a flow. The plan of
release 1.2 was then read against the requirements and the sign-off command's documentation by a
reviewer who had no part in it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - B1
     - The views' ``tlde.sdc`` and ``tlde_shift.sdc`` are copies of the constraints and source the
       sign-off command's helper script from its installed path, which the chip's team will not
       have.
     - medium
     - Accepted. The views' SDC are written with the port budgets' reference pins resolved on the
       signed-off database.
     - the views check, which reads them in a session without the helper, and
       ``make views-check-sdc-source``; the views check passed on both sets of run r27's views
   * - B2
     - Stale text. The Spare cells section says no run with spares has gone past placement, the
       integration notes say no routed database of 1.1 exists, and the interface gives release
       1.0's chain lengths.
     - low
     - Accepted. The three are brought to release 1.1 (135 + 6 x 831 + 832 flops).
     - this document's review
   * - B3
     - Global placement put the input logic of 69 of the 148 group 1 bank input registers in the
       group 2 channel, so their nets detour by 1,000 to 1,400 um and carry most antenna diodes.
     - medium
     - Listed. A metal-only change cannot move cells, so the fix needs a placement release.
     - README, Known weaknesses
   * - B4
     - Shift hold is +0.028 ns at the clk_dsp reset synchronizer's first stage (release 1.0:
       +0.081 ns).
     - low
     - Listed, for the same reason.
     - README, Known weaknesses
   * - E1
     - The plan repaired antennas on the ECO's nets, but the final database is filled, and a diode
       would remove or move a filler, which frozen placement and base layers fail.
     - high
     - Accepted. The ECO stage runs no antenna repair. An antenna on a changed net is mended by its
       routing, and sign-off's antenna check judges it.
     - ``tlde_eco`` SIGNOFF PASS with base layers kept
   * - E2
     - Release 1.1's build, the ECO, two sign-offs and two release runs in series take about six
       hours, more than a session holds with a retry.
     - high
     - Accepted. The ECO takes its parasitics from its own extraction with sign-off's rules, and
       ``make signoff`` runs the two sign-offs side by side at pinned thread counts.
     - run r27 (runs/r27_release_1_2.rst): 144 minutes to 1.1's GDS, then ``make signoff`` in 108
       minutes with the two sign-offs side by side (72 and 79 minutes at 7 threads each)
   * - E3
     - The plan asked for release 1.0 to stay rebuildable, but beside the present lock its rebuild
       fails the lock check alone.
     - medium
     - Accepted. Release 1.0 stands on run r20 and its commit. Release 1.1's rebuild is shown inside
       the release 1.2 run by the record's tolerance against r25.
     - README release table, sign-off's record check
   * - E4
     - The wrap is reachable only in the control unit test, whose 1.1 copy asserts saturation. With
       CI at lock, design and bench, a patch that wraps one count and leaves the other saturating
       would pass, since equivalence is proved against the same patch.
     - medium
     - Accepted. The patched unit test tests each count on its own, and CI runs it with coverage
       and mutants on both configurations.
     - CI and ``make signoff``
   * - E5
     - The plan said the three counts add up to the triggers at every moment, but a write clears a
       count (five triggers, one run, four drops and a clear give 1).
     - low
     - Accepted. The property holds as long as neither count has been written since the clk_dsp
       reset.
     - the specification and the interface

What the reviews and the changes' own runs left open:

* The interpolator's mutant 91 (the end condition of pass O with its last write stuck at 1)
  survives the locked testbench and is caught only by the front end's unit test.
* In the TxID check the ring's clock-gate term (entry valid and a count of at least 20) survives as
  a mutant when stuck at 1. It is reasoned equivalent, and the prover left it undecided.
* The list-read mutant of L4 is expected to survive whenever sign-off's draw picks it.
* The one survivor of sign-off's mutant draw on the list change lies in the peak search's tap
  counter (``peaks.taps_passed[1]``), which no change of release 1.1 touches.
* Timing of the area recovery's new paths on release 1.1's final database (run r25): every
  clk_dsp path meets setup at the slow corner with sign-off's extraction, the worst at +0.220 ns
  from a profile bank's read register through the TxID ring's adder
  (``banks/reader_bank_dout[0]`` to ``txid/ring_re[83]``). That covers the interpolator data word
  that fans out to all four bank write registers, the TxID check's sign multiplexer and ring gate
  enable, and the list read path across the middle column; none of them was read path by path.
* Global placement put the input logic of 69 of the group 1 channel's 148 bank input registers in
  the group 2 channel (Specification, Regions). It passes timing, DRC and antennas, and is listed.
* Not checked by any run: peak power while pass O runs beside the transform. Sign-off's power
  figure (46.1 mW, run r25) is an average over the workload.
