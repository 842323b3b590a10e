==================
tlde specification
==================

The tlde block measures a DVB-T2 single-frequency network that transmits in MISO. It sits behind the
demodulator's FFT, keeps the scattered pilots of the data symbols, and after every second data symbol
turns them into a 1,024-tap delay profile for each of the two transmitter groups. It then lists the
strongest taps of each group, checks each listed tap against a transmitter's identification sequence,
and sends both lists to the measurement processor. It is one flat block on IHP SG13G2 that runs at
120 MHz, with eight SRAM macros and about 44,500 standard cells after synthesis in release 1.1.
The first plan of 33,000 cells was an estimate, and the size is the measured one (Cell count).

What the block shows at its pins and registers, with every protocol rule that a testbench checks,
is given in the interface document. The faults found in the reviews of this plan, and their fixes,
are listed in the design review record.

Names
=====

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name
   * - top module and sign-off level
     - ``tlde`` (one flat level)
   * - clocks
     - ``clk_dsp`` 8.333 ns, ``clk_cfg`` 20 ns, both 40 ns in scan shift
   * - resets
     - ``rst_dsp_n``, ``rst_cfg_n`` (active low)
   * - timing modes
     - ``func``, ``shift``
   * - port prefixes
     - ``dm_`` demodulator, ``res_`` result stream, ``cfg_`` register port, ``scan_`` test
   * - sizing parameter
     - ``PEAK_DEPTH``, range 8 to 16, set to 8 (Cell count)
   * - throughput figure
     - testbench line ``FIGURE list_cycles N``, the worst run in a testbench run

The clk_dsp period is written as 8.333 ns in the SDC, design.json and the testbench, because the
locked limit is 8.333 ns and any longer period fails it.

Units and data flow
===================

Carriers arrive on ``dm_`` at up to one per clk_dsp cycle. The pilot combiner registers them at the
pins, recognizes the scattered pilots from the frame's mode and pattern and the symbol index, removes
the reference sign, and writes each pilot into the pilot store at the slot of its grid carrier. The
store keeps the two most recent pilots of every grid carrier.

When the last pilot of an odd data symbol has landed, and every carrier holds two pilots of the
current frame, the run engine starts a run. The interpolator takes every grid carrier to one common
instant and splits the carriers into an even lane E, which holds H1 + H2, and an odd lane O, which
holds H1 - H2. Each lane is rotated by i^j and interpolated on its own grid to 1,024 points. The
interpolator makes two passes over the pilot store with one filter. Pass E writes lane E into the
group 1 banks, and pass O then writes lane O into the group 2 banks while the transform turns lane E
into a delay profile in place. The transform then turns lane O into its profile. One more pass over
both profiles separates the groups, tap by tap, with a butterfly whose twiddle removes the
one-carrier offset between the lanes. The peak search takes the taps of this pass as they leave the
butterfly and fills both lists at once. The TxID check then works through group 1 and group 2 in
turn. The header and group 1's list leave on ``res_`` while group 2 is checked, and the run ends
when group 2's last word has been accepted.

.. list-table::
   :header-rows: 1
   :widths: 18 46 12 12 12

   * - unit (module)
     - function
     - planned cells
     - release 1.0
     - release 1.1
   * - pilot combiner (``pilot_combiner``)
     - pin registers, four-entry carrier buffer, frame and symbol count, pilot detection, reference
       sign, sign strip, store address, run trigger
     - 1,500
     - 1,634
     - 1,634
   * - pilot store (``pilot_store``)
     - 4 single-port 512x64 macros, half-word writes, store interlock for pass E and for lane O
     - 600
     - 849
     - 853
   * - interpolator (``interpolator``)
     - time interpolation per grid carrier, lane rotation, one exact Catmull-Rom cubic in Horner
       form used by lane E and lane O in turn (two side by side in release 1.0)
     - 6,000
     - 19,846
     - 10,374
   * - transform (``profile_banks``)
     - 4 two-port 512x32 profile banks, 1,024-point inverse radix-2 transform in place and the
       separation pass on one butterfly, twiddles from a quarter-wave table in logic
     - 7,000
     - 11,236
     - 11,214
   * - mode constants (``mode_constants``, two copies)
     - J, step, R, K and B of each mode and pattern
     -
     - 279
     - 272
   * - peak search (``peak_search``, ``peak_list``)
     - two tap power units, threshold, in-band test, two sorted lists of ``PEAK_DEPTH`` entries
     - 1,200 + 920 per step of ``PEAK_DEPTH``
     - 9,399
     - 9,359
   * - TxID check (``txid_check``)
     - ring of 8 complex slot accumulators used in two passes a step (16 accumulators in release
       1.0), 16 table slots per group
     - 3,800
     - 11,140
     - 8,085
   * - register bank and port (``reg_bank``, ``cfg_port``, ``cfg_target``)
     - clk_cfg four-phase port, handshake crossing, clk_dsp registers and transmitter tables, list
       reads through the result stream's entry selection (its own selection in release 1.0)
     - 2,500
     - 4,054
     - 2,689
   * - result stream (``result_stream``)
     - 64-bit valid/ready formatter with an output skid entry, and the one entry selection over
       both lists, shared with the register bank's list reads
     - 400
     - 2,393
     - 2,268
   * - run engine (``run_engine``)
     - run sequence, drop and overrun counts, status
     - 500
     - 447
     - 447
   * - top level (``tlde``)
     - reset synchronizers and core reset stages
     -
     - 35
     - 35
   * - total
     -
     - 34,540
     - 61,312
     - 47,230

The last two columns are the flow's synthesis by unit at ``PEAK_DEPTH`` = 8, as Yosys counts it in
``build/flow/synth_stat.txt``, with ABC's buffers and with each macro counted as one cell. Release 1.0
is commit eba9c33, and release 1.1 is commit 31f206b, which holds the interpolator, TxID and list
selection changes. A unit's clock gates and macro wrappers are counted with it. Units that a change
does not touch move by up to about 1% from one synthesis to the next (the interpolator read 10,497
cells at commit e05a066 and 10,374 at 31f206b with the same RTL).

Cell count
----------

The unit estimates add up to 34,540 cells at ``PEAK_DEPTH`` = 12, against a target of about 33,000.
The flow's first synthesis of the whole design counted 64,693 cells at depth 12 and 60,229 at depth 8
(run r03), and release 1.0 was signed off at 61,304 (run r20). The interpolator was the largest
overrun, because exact arithmetic at one sample a cycle does not fit in 6,000 cells, and it carried
two cubic filters side by side although the one butterfly transforms the lanes in turn. The TxID
check held one accumulator per slot, and the stream and the register bank each carried a full
list-selection mux. The peak search needs two power units, since the groups are separated after the
transform.

Release 1.1 recovers area with the function unchanged bit for bit. Its limits are a synthesized
size of at most 52,000 cells, with an aim of 48,000, and a die of at most 4.15 mm2. Each change was
reviewed before its RTL was written (design review record) and measured in the flow's synthesis:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - change (section)
     - unit, release 1.0
     - unit, release 1.1
     - unit alone, typical corner
   * - one filter for both lanes in two passes (Frequency interpolation)
     - 19,846
     - 10,374
     - 15,439 to 8,262
   * - ring of 8 slot accumulators, two passes a step (TxID check)
     - 11,140
     - 8,085
     - 8,936 to 6,703
   * - one list selection for the stream and the register bank (Peak search)
     - 4,054 and 2,393
     - 2,689 and 2,268
     - 2,162 to 1,579 and 1,782 to 1,520

The right-hand column comes from ``scripts/unit_cells.sh``, which synthesizes one module alone at
depth 12. The TxID check also lost 341 flops (1,358 to 1,017). A carry-save form of the peak
search's power units was measured as well and came out larger, so it was not taken (Peak search).

The synthesized count changed its meaning in release 1.1, and the drop must be read with that in
mind. ABC's area script buffers every long net for its own delay model. In release 1.0 those
buffers stayed in the synthesized netlist, and the floorplan stage removed them before anything
else read it. Synthesis now removes them itself (``flow/synth_netlist.tcl``), so the netlist that
sign-off counts holds the cells that reach the layout, and ``build/flow/synth_stat.txt`` keeps
Yosys's count by unit with the buffers. Sign-off's count leaves out the eight macros.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - synthesized size
     - release 1.0 (eba9c33)
     - release 1.1 (31f206b)
   * - Yosys, buffers and macros included
     - 61,312
     - 47,230
   * - ABC's buffers removed
     - 3,498
     - 2,681
   * - standard cells without those buffers
     - 57,806
     - 44,541
   * - standard cells as sign-off counts them (``synth_cells``)
     - 61,304 (run r20, buffers included)
     - 44,541 (run r25)

So release 1.0's 61,304 cells included 3,498 buffers that never reached its layout, and on the
same footing release 1.0 had 57,806 cells. Release 1.1 takes 13,265 cells out of the logic (23%),
and the other 3,498 of the drop from 61,304 are buffers that were never placed. The release 1.0
column is the synthesis of commit eba9c33 with ``flow/synth_netlist.tcl`` run on its database, and
the release 1.1 column is ``make synth`` (``build/flow/1_synth_netlist.log``). The log's counts
include the eight macros, which the rows of standard cells leave out. Sign-off's size check alone
(``signoff run signoff/tlde.toml --only size``) on the netlist of commit 31f206b gives
``synth_cells=44541``, against its limit of 52,000, and the whole sign-off of release 1.1 (run r25,
commit 97790ec, the same netlist) gives the same count. At commit 31f206b the log reads::

  [INFO RSZ-0026] Removed 2681 buffers.
  synthesized cells: 47230 with ABC's buffers, 44549 without

``PEAK_DEPTH`` moves the count by about 920 cells a step (460 per entry in each list, an estimate), and
no setting in the accepted range of 8 to 16 reaches 33,000. It is therefore set to 8, the end of the
range nearest 33,000. The schedule does not depend on ``PEAK_DEPTH``. Nothing was taken out of the
function to reach the estimate. The planned size is corrected to the measured one instead, and the
outline is derived from it (Floorplan, Core size).

Arithmetic
==========

The reference model (``model/tlde_model.py``) implements every rule of this section bit for bit, and
the RTL must give the same words. Bit numbering is [msb:lsb]. ``sat16(v)`` clamps v to
[-32768, 32767]. A right shift of a signed value is arithmetic (floor). ``round(r)`` is
floor(r + 0.5) for r >= 0 and -floor(-r + 0.5) for r < 0, so ties go away from zero. The pilot
positions, the symbol index l and the reference sign r are defined in the interface document
(Interface, Demodulator carriers), because they follow from what is presented at the pins.

Sign strip
----------

A scattered pilot (re, im) is multiplied by (1 - 2r). Negating -2048 gives +2047, so a stripped pilot
always lies in [-2048, 2047]. Group 1 sends every scattered pilot as it is and group 2 inverts those
on odd grid carriers, so a stripped pilot holds H1 + H2 on an even grid index g and H1 - H2 on an
odd one.

Pilot store contents
--------------------

The store holds up to 2,048 grid carriers. The window starts at g0 = 112 for 8K PP1 and at g0 = 0
for every other mode and pattern. The store index is i = g - g0, and a pilot with i < 0 or
i >= 2048 is not stored. 8K PP1 has G = 2,273 grid carriers, and the window keeps the middle 2,048
of them (90% of the band). Every other combination has at most 1,137 and is stored whole.

A pilot goes to macro i mod 4, word i >> 2, half h = (l / Dy) mod 2 (integer division). Half 0 is
bits [31:0] and half 1 bits [63:32]. Each half holds {re sign-extended to 16 bits, im sign-extended
to 16 bits}, with re in the upper 16 bits of the half. A write changes one half through the macro's
bit mask, so no read-modify-write is needed. Two pilots of one grid carrier are Dy symbols apart, so
they land in opposite halves, and the two halves of a word always hold the two latest pilots of
that carrier.

Time interpolation
------------------

A run for the pair ending with symbol l_L brings every stored carrier to the common instant
t0 = l_L - Dy + 1, the oldest symbol whose pilots are all still held. For grid carrier g,
delta = (g - l_L - 1) mod Dy. The latest pilot came at t1 = t0 + delta and sits in half
h1 = (t1 / Dy) mod 2, and the previous pilot sits in the other half. Then, for re and im alike,

  T = (latest * (Dy - delta) + previous * delta) * (16 / Dy)

which is exact and fits 16 bits signed with 4 fractional bits (2,047 * 16 = 32,752). For example,
with Dy = 4 and l_L = 15, t0 = 12, carrier g = 0 has delta = 0 and takes its latest pilot (from
symbol 12) at weight 16, while g = 3 has delta = 3 and takes latest and previous (symbols 15 and 11)
at weights 4 and 12.

Frequency interpolation
-----------------------

Let G' = min(G - g0, 2048) be the number of stored grid carriers and J = floor(G'/2). Lane E is
E(j) = T(2j) and lane O is O(j) = T(2j + 1), for j = 0 to J - 1. Before filtering, sample j of both
lanes is multiplied by i^(j mod 4), which maps (re, im) to (re, im), (-im, re), (-re, -im) and
(im, -re) for j mod 4 = 0 to 3. The rotation is exact, so -32768 becomes +32768 inside the filter,
which therefore takes 17-bit samples.

Output point n (0 to 1023) lies at grid position x = 1 + n * (2J - 3) / 1024, held with 16 fractional
bits as x_q = 65536 + n * step_q with step_q = (2J - 3) * 64. Both lanes use the same lane index
j = x_q >> 17 and phase m = (x_q >> 12) & 31, so lane O lands one grid carrier above lane E. Each
lane is interpolated with the Catmull-Rom cubic through p0 to p3 = lane(j - 1) to lane(j + 2). An
index outside [0, J - 1] is clamped to the end of the lane, and the clamped tap keeps the rotation of
the end sample. With

* b1 = p2 - p0
* b2 = 2 p0 - 5 p1 + 4 p2 - p3
* b3 = -p0 + 3 p1 - 3 p2 + p3

the cubic is Y = 65536 p1 + m (1024 b1 + m (32 b2 + m b3)), which is 65536 times the Catmull-Rom
value at mu = m / 32, exact, with no coefficient table. The bank word is sat16((Y + 32768) >> 16) for
re and im separately. Lane E goes to the group 1 banks and lane O to the group 2 banks, both at
sample address a = bitrev10(n). For 2K PP1 (J = 284), output 0 takes j = 0 with m = 16, and
output 1023 takes j = 282.

The two lanes share x_q, the read schedule and the filter, so we run them one after the other
through one filter. Pass E reads the store, takes the even carrier of each column and writes lane E.
Pass O starts at the edge that takes pass E's last bank write, reads the store again in the same
order, takes the odd carrier of each column and writes lane O. Each pass takes 1,043 cycles, and
every bank word is the one that the two filters of release 1.0 gave side by side. Pass O ends
4,087 cycles before the transform first reads a group 2 bank, in every mode, because it never waits
and the transform of lane E takes 5,130 cycles. The run engine therefore has no step for it, and the
profile banks assert that an interpolator write always finds its group's banks owned by the
interpolator, which would catch a pass O that runs late.

Transform
---------

Each lane is transformed by a decimation-in-time inverse FFT of 1,024 points in place, lane E in the
group 1 banks first. The input sits at bit-reversed addresses as the interpolator wrote it, and
output p(d) ends at natural address d. For stage s = 0 to 9 and butterfly b = 0 to 511:

* top = ((b >> s) << (s + 1)) | (b & (2^s - 1)), bottom = top | (1 << s)
* e = (b & (2^s - 1)) << (9 - s)
* W = (wr, wi) = (round(16384 cos(2 pi e / 1024)), round(16384 sin(2 pi e / 1024)))

The twiddle comes from a quarter-wave table of 257 sine values (``scripts/gen_twiddle.py``). With
P = bottom * W (P_re = b_re wr - b_im wi, P_im = b_re wi + b_im wr, exact) and A = top << 14, the
butterfly writes top' = sat16((A + P + 16384) >> 15) and bottom' = sat16((A - P + 16384) >> 15),
re and im separately. Each stage halves the values, so the transform scales by 1/1024. One
component can still leave 16 bits, by up to a factor of (1 + sqrt 2) / 2, when both parts of an
operand are near full scale, and sat16 clamps it.

Separation pass
---------------

Lane O sits one grid carrier (Dx carriers) above lane E, which after the transform is a phase that
grows with the tap. The pass removes it and splits the groups with the same butterfly, for tap
d = 0 to 1023 in order. Tap d stands for d_signed = d - 1024 if d >= 512, else d. With

* R = round(2^26 / (2J - 3)), K = (2J + 1) >> 3 and B = (2J - 3) >> 2
* e(d) = (((d_signed * R + 32768) >> 16) + 128) & 1023, where 128 undoes the lane rotation
* W(d) from e(d) on the full circle, the quarter-wave table mirrored

the butterfly takes top = e(d) from the group 1 banks and bottom = o(d) from the group 2 banks and
gives h1(d) = top' and h2(d) = bottom', with the arithmetic of the transform. Both are written back
at their own address d, h1 to group 1 and h2 to group 2. The pass also hands (d, h1, h2) to the peak
search, one tap a cycle.

The delay reported for tap d is (d + K) mod 1024. A path at delay tau reports about
(2J - 3) * Dx * tau / Tu, so one step of delay is Nfft / ((2J - 3) * Dx) samples of the FFT, and a
negative delay wraps to the top of the range. Only taps with -B <= d_signed < B are in
band. The others hold only images of the interpolator (a path at lane frequency f leaves an image at
f + 1 or f - 1, -22 dB for f = 1/4) and never enter a list. Listed taps therefore report delays from
K - B to K + B - 1, and a reported delay D stands for D if D < K + B and for D - 1024 otherwise.

.. list-table:: Constants of some modes
   :header-rows: 1
   :widths: 16 12 12 12 12 36

   * - mode
     - J
     - K
     - B
     - R
     - one delay step
   * - 2K PP1
     - 284
     - 71
     - 141
     - 118,777
     - 1.208 samples
   * - 2K PP2
     - 142
     - 35
     - 70
     - 238,822
     - 1.215 samples
   * - 4K PP3
     - 284
     - 71
     - 141
     - 118,777
     - 1.208 samples
   * - 8K PP1
     - 1,024
     - 256
     - 511
     - 32,816
     - 1.335 samples

A path at delay tau lies at pass position d0 = (2J - 3) * (Dx * tau / Tu - 1/8), usually between two
taps, and its strongest tap is the nearest one. K rounds (2J - 3) / 8 to an integer, so the reported
delay is the path's delay in steps plus a fixed bias of the mode, K - (2J - 3) / 8, rounded to the
nearest step. For example in 2K PP1 (2J - 3 = 565, K = 71) a path at tau = Tu/12 is 141.25 steps
late and lies at d0 = 141.25 - 70.625 = 70.625. Its strongest tap is d = 71, so it reports delay
142. A path at -Tu/48 lies at d0 = -35.3125 - 70.625 = -105.94 and reports -106 + 71 = -35, sent as
989. The model test ``test_delay_example_and_bias`` checks both. Because 2J - 3 is odd, the bias is
an odd number of eighths of a step between -0.375 and +0.375:

.. list-table:: Delay bias by lane length
   :header-rows: 1
   :widths: 10 52 10 28

   * - J
     - modes
     - K
     - bias (delay steps)
   * - 36
     - 2K PP6, 2K PP7
     - 9
     - +0.375
   * - 71
     - 2K PP4, 2K PP5, 4K PP6, 4K PP7
     - 17
     - -0.375
   * - 142
     - 2K PP2, 2K PP3, 2K PP8, 4K PP4, 4K PP5, 8K PP6, 8K PP7
     - 35
     - -0.125
   * - 284
     - 2K PP1, 4K PP2, 4K PP3, 4K PP8, 8K PP4, 8K PP5
     - 71
     - +0.375
   * - 568
     - 4K PP1, 8K PP2, 8K PP3, 8K PP8
     - 142
     - +0.375
   * - 1,024
     - 8K PP1
     - 256
     - +0.375

Separable window
----------------

The lane interpolator passes lane frequencies from -1/2 to 1/2 of the lane rate, and the rotation
shifts that band by a quarter. So the groups separate for paths with
-Tu/(8 Dx) <= tau < 3 Tu/(8 Dx), which for PP1 is -Tu/24 to Tu/8, a whole guard interval of 1/8.
A path at 3 Tu/(8 Dx) sits on the band edge and shows in both groups at one level.

Inside the window most of the leakage into the wrong group comes from paths that fall between taps.
W(d) is exact only for a path that lies on tap d. At a distance x from the path, the twiddle of tap
d is off by 2 pi x / (2J - 3), so that tap leaks sin(pi x / (2J - 3)) of its value into the other
group. The path's spread over the taps falls as sin(pi x) / (pi x), so the leaked copy stays near
sin(pi f) / (2J - 3) of the path's amplitude at every tap, where f is the path's distance from its
nearest tap. The worst case is a path halfway between two taps. Its own tap holds 2/pi of its
amplitude, which gives a floor of

  L(J) = 20 log10(pi / (2 (2J - 3)))

against the path's own tap, -32.9 dB at J = 36 and -38.9 dB at J = 71. The copies of several paths add.
For an echo beside a main path 1.5 times stronger, the main path's copy raises the figure by about
20 log10(2.5) = 8.0 dB at worst. In the floating-point chain a lone path halfway between taps measures
within 0.1 dB of L(J) at J = 36 and 71, and ``test_between_tap_floor_matches_float_chain`` allows
0.3 dB. The fixed-point chain adds up to about 1 dB there. In long lanes L(J) is far down and the
fixed-point chain sets the figure.

In short lanes the floor is above the -35 dB that we aim for, so the leakage bound is stated per lane
length. It is -35 dB, or L(J) plus 2 dB for the fixed-point chain where that is higher. The modes of
each J are those of the delay bias table.

.. list-table:: Leakage bounds
   :header-rows: 1
   :widths: 16 24 30 30

   * - J
     - L(J) (dB)
     - group 2 path alone (dB)
     - group 1 echo beside a main path (dB)
   * - 36
     - -32.9
     - -30.9
     - -22.9
   * - 71
     - -38.9
     - -35.0
     - -29.0
   * - 142
     - -45.1
     - -35.0
     - -35.0
   * - 284
     - -51.1
     - -35.0
     - -35.0
   * - 568
     - -57.2
     - -35.0
     - -35.0
   * - 1,024
     - -62.3
     - -35.0
     - -35.0

``test_group_separation`` of the model tests measures the leakage as the strongest in-band tap of
the wrong group against the path's own tap. A path alone has a gain of 0.8, and an echo of 0.4 sits
beside a main path of 0.6 at zero delay, both in group 1. The paths are placed at Dx * tau = -1/16,
0, 1/16, 1/8, 3/16, 1/4 and 0.3 Tu, at -0.055, 0.05, 0.15, 0.19, 0.25 and 0.29 Tu, and halfway
between the two taps nearest each of the last six. The test holds every figure, bit-exact and in
floating point, under the bound of its mode. The bit-exact figures are:

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - mode
     - J
     - group 2 path alone, in group 1 (dB)
     - group 1 echo beside a main path, in group 2 (dB)
   * - 2K PP1
     - 284
     - -39.2
     - -36.8
   * - 2K PP2
     - 142
     - -43.9
     - -40.0
   * - 4K PP3
     - 284
     - -39.2
     - -36.8
   * - 8K PP1
     - 1,024
     - -43.7
     - -41.2
   * - 2K PP5
     - 71
     - -37.9
     - -30.7
   * - 2K PP6
     - 36
     - -32.4
     - -24.2
   * - 2K PP7
     - 36
     - -32.4
     - -24.2
   * - 8K PP2
     - 568
     - -40.6
     - -39.0

So 2K PP6 and 2K PP7 miss -35 dB in both cases, and 2K PP5 misses it for an echo beside a main path.
In 2K PP7 a group 2 path alone at 0.19 Tu/Dx lies at d0 = 4.49 and leaks at -32.7 dB, and at
-Tu/(16 Dx) at -34.2 dB. The testbench case ``separation`` covers 2K PP5, 2K PP6, 2K PP7 and 8K PP2
with a group 2 path alone halfway between the taps near 0.19 Tu/Dx and a group 1 echo halfway between
the taps near -0.055 Tu/Dx. ``LEVEL_THRESHOLD`` sits at the mode's bound below the path's own tap, so a
leak above the bound shows as a tap in the wrong group's list.

For J = 36 a different transform input was considered and not taken. The interpolated response would
fill half the transform input (512 points over the same lanes) with zeros in the other half, which
halves the tap step and so the twiddle error between taps. It was estimated in floating point only, not
bit-exact, and no test keeps it. A path alone would then leak at -36.7 dB from 0 to Tu/(4 Dx) but at
-34.4 dB near -Tu/(16 Dx), and an echo beside a main path at -27.6 dB. It does not meet -35 dB
either, so the stated bounds stand.

With a Doppler shift of 20 Hz in 8K PP1, false taps stay at -41.8 dB of the strongest path. The
model test (``test_doppler_with_four_symbol_pilots``) takes an 8 MHz channel with a guard interval of
1/8 and two group 1 paths, each on a tap: 0.6 at +20 Hz and 0.3 at -20 Hz, on pass taps 768 and 968
(reported delays 0 and 200). A false tap is any in-band tap of group 1 more than 3 taps from both
paths, measured against the stronger path's tap. The strongest in-band tap of group 2 is at -41.6 dB.

Peak search
-----------

The peak search takes the taps of the separation pass in pass order, d = 0 to 1023. The level of each
group's tap is h_re^2 + h_im^2, exact in 32 bits unsigned (at most 2^31), and the two groups are
searched side by side. The threshold is ``LEVEL_THRESHOLD`` as it stands when the pass starts, for
both groups, and both lists are cleared then. A tap enters its group's list only if it is in band
and its level is strictly above the threshold. A list holds ``PEAK_DEPTH`` entries {valid, delay
10 bits, level 32 bits, confirmed, slot 4 bits}, sorted by level from the strongest. A new
tap goes below every entry whose level is greater than or equal to its own, so equal levels keep pass
order. Note that pass order is not the order of the reported delay. In 2K PP1 (K = 71) the tap
d = 1000 is taken after d = 5, although it reports delay 47 against 76. A tap that is not above the
last entry of a full list is discarded. Empty entries stay at the end with every field 0.

The lists are read in three ways. The TxID check takes ``list_valid`` and ``list_delay`` of the
entry of its step. The result stream and the register bank share one selection in the result stream,
an AND-OR over both lists with a one-hot match on the group and the entry index. Release 1.0 had one
such selection in each. We chose the AND-OR form because an indexed select of the same fields,
shared in the same way, mapped to about half again as many cells (2,336 against 1,520 for the stream
alone at depth 12), which would have cancelled the saving. A carry-save form of the power units, with
the two squares of a group built from 16 rows each and one add after them, came out 30 cells larger
with Yosys's own adders and about 700 larger with the flow's Kogge-Stone adders, and a single tree of
all 32 rows was larger as well in the review's measurement, so the power units are as in release
1.0.

TxID check
----------

The check tells which transmitter of a group sent a listed tap. It uses the same scattered pilots as
the profile, and rests on one assumption of this block about the network: every transmitter of a
group sends its signal through a short signature filter

  s(t) = delta(t) + a * sum over m = 0 to 15 of c(m) * delta(t - (O + m) * T)

where T is the profile's tap spacing in the mode in use (one delay step, Separation pass), O = 8 taps,
a = 1/16 (-24.1 dB per chip) and c(m) = +1 or -1 are the transmitter's 16 chips. The filter spans
23 steps, about 3 us in an 8 MHz channel, which is far inside the guard interval, so an ordinary
receiver equalizes it as part of the channel. Every path of that transmitter then carries its chips
in the 16 taps from O to O + 15 after the path's own tap, and the check correlates that window. A
different transmitter signature, carried in an auxiliary stream or a future extension frame, is
described in Implementation guidelines for a second generation digital terrestrial television
broadcasting system (DVB-T2). This block does not decode it.

Each group has a table of 16 slots. Entry bits are [31] enable and [15:0] chips, and chip m is bit m
(c(m) = +1 for a 0). For every valid list entry with reported delay D the check reads the path's tap
at profile address n = (D - K) mod 1024 and the 16 window samples p((n + O + j) mod 1024), j = 0 to
15, and forms for every slot s

  A_s = sum over j of (-1)^j * c_s(j) * p(n + O + j)

in complex and exact arithmetic, with the score S_s = \|Re A_s\| + \|Im A_s\| (at most 2^20). The
sign (-1)^j is needed because the profile refers the carriers to the first stored carrier, while a
delay turns the phase about the band centre. A gain that moves one tap later therefore turns by
about pi. The rest of that turn grows along the window, to 0.04 rad at its end with J = 1,024,
0.13 rad with J = 284, 0.26 rad with J = 142 and 0.52 rad with J = 71, and the check leaves it
uncorrected.

Only enabled slots compete. The entry goes to the enabled slot with the largest score, the smallest
s on ties, and is confirmed with that slot when its tap is a local peak and

  16 * S_s >= amp(n) * T,  with amp(m) = \|Re p(m)\| + \|Im p(m)\| and T = ``TXID_THRESHOLD`` [7:0]

so T is the ratio of score to path amplitude in steps of 1/16. A signature gives A_s = 16 * a * p(n)
for a path on a tap, a ratio of 16 * a = 1, so T = 16. The reset value T = 12 asks for three quarters
of that (-2.5 dB).

The tap is a local peak when amp(n) >= amp(n + k) for k = -2, -1, 1 and 2, with addresses mod 1024,
so the check also reads p(n - 2), p(n - 1), p(n + 1) and p(n + 2). We need this because a path
between two taps spreads into its neighbours, and the window of a side tap holds the path's chips
shifted by one or two, which can score best for another slot. In 2K PP1 a path of slot 3 at
d = -60.5 with ``LEVEL_THRESHOLD`` 12 dB under its strongest tap lists d = -60, -61, -59 and -62,
and without the rule the side taps at -9.4 and -9.8 dB are confirmed with slots 9 and 5. Note that
the peak test compares amp, not the list's level, so of two nearly equal taps of a path halfway
between them the one listed first need not be the peak.

An entry that is not confirmed, including every entry that is not a local peak, keeps confirmed and
slot at 0 whatever its scores, and with no slot enabled nothing changes. There is no margin rule
between the best and the second best slot. In the rate run below (seed 31), asking the best score to
exceed the second by amp(n) / 4 removed no false confirm and one wrong slot, and it raised the misses
from 24 to 35.

The check runs after the pass, group 1 and then group 2, in 16 steps of 38 cycles each and a tail of
10 cycles. Step i checks list entry i, and steps for entries past ``PEAK_DEPTH`` or not valid take
their cycles and change nothing, so the check of a group takes 618 cycles from start to done at
every depth. The 16 slots are accumulated in two passes over one ring of 8 complex accumulators. The
first pass holds slots 0 to 3 and 8 to 11, the second slots 4 to 7 and 12 to 15, and each pass reads
the 16 window samples again. A step therefore reads 37 samples, one a cycle, in the order below. The
reads of p(n), p(n - 2) and p(n - 1) fill the gap in which the first pass is scored.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - count in the step
     - read
     - accumulators
   * - 1 to 16
     - first pass window, p(n + 8 + j)
     - first pass, samples in counts 4 to 19
   * - 17 to 19
     - p(n), p(n - 2), p(n - 1)
     - first pass scored in counts 20 to 23
   * - 20 to 35
     - second pass window, p(n + 8 + j)
     - second pass, samples in counts 23 to 37 and the next step's count 0
   * - 36 and 37
     - p(n + 1), p(n + 2)
     - second pass scored in the next step's counts 1 to 4

Every place of the ring adds the sample with the chip of the slot that it holds, and the ring moves
one place a cycle, so after a pass's last sample each place holds one slot. Two scoring units at
places 0 and 4 then take the slots in increasing order within each half (0 to 7 and 8 to 15) across
both passes, so the best score and the tie rule come out as with one accumulator per slot. The
first sample of a pass loads the ring instead of adding to it, so nothing of one pass or step reaches
the next. The entry of step i is confirmed in count 9 of step i + 1, after its second pass has been
scored, and the tail finishes step 15 without reads. The valid bit of the previous step is cleared
at start and at the end of the tail, so group 2's first step never finishes an entry of group 1. In
the cycle before a group's first step the check copies the enable and chips of the group's 16 slots
and ``TXID_THRESHOLD``, and uses that copy for the whole group (Interface, Requests that meet).

A ring of 4 accumulators would need steps of about 72 cycles and take the schedule to about 14,660
cycles, over the limit, so two passes are as far as the ring can be folded.

The channel model has 16 example sequences (``SIGNATURE_CHIPS``, numbered 0 to 15), which are
listed with their reach under Rates. The rates and the reach given there hold for these sequences.
Every pair of them keeps the aperiodic cross-correlation at most 6 at lags -1, 0 and 1. The
sequences enabled in one group should have that property, because a path between two taps mixes
neighbouring chips into each window sample. The property does not set the reach, though, which
differs widely from one sequence of the set to another.

Rates
~~~~~

The model's test ``test_txid_rates`` gives the rates below at a signal-to-noise ratio of 10 dB per
pilot carrier, with three seeds (31, 77 and 123). This is the power of one path's pilot against the
noise power in one pilot carrier at the block's input. Each run of the test has two transmitters in
each group, each a single path of gain 0.35 with a random phase, one at a pass tap drawn uniformly
from 16 - B to -32 and one from 0 to B - 40. Four slots of each group, drawn at random, are enabled
(slot s with sequence s), two of them on air. For each path the strongest listed tap within one tap
of it is checked twice with ``TXID_THRESHOLD`` at 12, once with its own slot enabled and once with
it disabled. A path with no listed tap within one tap of it counts as missed. The table gives the
totals of the three seeds and, below each, the lowest and highest count of one seed.

.. list-table::
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - mode
     - paths
     - missed, own slot enabled
     - wrong slot, own slot enabled
     - false confirm, own slot disabled
   * - 2K PP1
     - 1,800
     - 50 (2.8%), 12 to 24, 2 of them not listed
     - 3 (0.2%), 1 each
     - 30 (1.7%), 9 to 12
   * - 8K PP1
     - 720
     - 19 (2.6%), 4 to 8, 5 of them not listed
     - 1 (0.1%), 0 to 1
     - 9 (1.3%), 2 to 5

The test fails a seed with more than 30 misses, 3 wrong slots or 16 false confirms in 2K PP1, or more
than 12, 2 and 8 in 8K PP1. This leaves at least a quarter above the worst seed, so another seed is
not expected to fail it.

Noise is not what limits these rates. At 30 dB the 2K PP1 run of seed 31 gives 20 misses, 2 wrong
slots and 5 false confirms. The misses and false confirms come from paths near the middle between
two taps, where the chips spread into their neighbours and the tail of the path's own tap reaches
into the window. They also come from the interpolator's droop towards the upper band edge, which
lowers the later window taps. A few misses (2 of 24 in 2K PP1 and 4 of 8 in 8K PP1 with seed 31) are
paths whose strongest tap is not the local peak by amp, so the tap that the test checks is left
unconfirmed. The tail falls off with distance, which is why O is 8. With O = 4 the 2K PP1 run of
seed 31 gives 50 misses, 7 wrong slots and 21 false confirms.

The droop and the turn left in the window both grow as the lanes get shorter, so the reach of the
check depends on the lane length J, and it depends on the sequence as well. The two tables below are
printed by ``scripts/txid_reach.py`` from a noiseless sweep of the model in the first mode of each
J, with pilots at an amplitude of 1,000 at the block's input for a gain of 1, as in the channel
model of the tests. Every run has a path of gain 0.5 in group 1 at pass position q and phase 0.4
rad, and one in group 2 at q + 0.5 and 2.0 rad, both carrying the same example sequence. q steps by
a quarter tap, so each group meets every quarter-tap position from -B to B - 1 once with each of the
16 sequences. Slots 3, 5, 9 and 12 of both groups are enabled (slot s with sequence s), and the slot
of the path's own sequence as well, with ``LEVEL_THRESHOLD`` at 0 and ``TXID_THRESHOLD`` at 12. A
path counts as confirmed when a listed tap at most one tap from its nearest tap (the even one for a
path halfway between taps) is confirmed with its own slot, and a position counts as confirmed when
the paths of both groups at it are.

The position columns give the longest stretch of positions that are all confirmed, "all" where it
is the whole band. The first table asks this of every sequence at once, for positions on a tap,
halfway between taps and at the other quarter taps. The ratio is 16 * S / amp(n) of the path's
own slot at its local peak, or at its strongest tap where no peak is listed, over all sequences and
positions. The second table gives the stretch of each sequence over all positions.

The stretch ends depend on the input level, through the rounding of the 12-bit input and of the
fixed-point arithmetic. Swept at amplitudes of 800 and 1,400 (``--amplitude``), ends in both tables
move by 0.25 to 2 taps, and by 4 taps for sequence 14 with J = 1,024 at 1,400. At 800 the longest
stretch of sequence 15 with J = 284 lies at -141 to -112.75 instead.

.. list-table::
   :header-rows: 1
   :widths: 8 30 12 14 14 14 12

   * - J
     - modes
     - band
     - on tap
     - halfway
     - quarter tap
     - ratio
   * - 1,024
     - 8K PP1
     - -511 to 510
     - -511 to 488
     - -509.5
     - -510.75 to 433.25
     - 0.1 to 29.6
   * - 568
     - 4K PP1, 8K PP2, PP3, PP8
     - -283 to 282
     - all
     - -282.5 to -265.5
     - -282.75 to 218.75
     - 8.7 to 20.5
   * - 284
     - 2K PP1, 4K PP2, PP3, PP8, 8K PP4, PP5
     - -141 to 140
     - -141 to 122
     - -140.5 to -114.5
     - -140.75 to 72.75
     - 6.7 to 22.2
   * - 142
     - 2K PP2, PP3, PP8, 4K PP4, PP5, 8K PP6, PP7
     - -70 to 69
     - -70 to 37
     - -43.5 to -15.5
     - -69.75 to 20.75
     - 3.3 to 24.8
   * - 71
     - 2K PP4, PP5, 4K PP6, PP7
     - -34 to 33
     - -34 to -7
     - -33.5 to -21.5
     - -33.75 to -15.25
     - 0.3 to 34.3
   * - 36
     - 2K PP6, PP7
     - -17 to 16
     - -17 to -6
     - -16.5 to -9.5
     - -16.75 to -5.25
     - 0.1 to 34.8

.. list-table::
   :header-rows: 1
   :widths: 9 9 14 14 14 14 14 14

   * - sequence
     - chips
     - J = 1,024
     - J = 568
     - J = 284
     - J = 142
     - J = 71
     - J = 36
   * - 0
     - 0xDA76
     - -482.25 to 446.25
     - all
     - -141 to 108.25
     - -70 to 35.25
     - -34 to -6.75
     - -17 to -4.75
   * - 1
     - 0x9CA1
     - -482.25 to 446.25
     - all
     - -141 to 117.25
     - -70 to 38.25
     - -34 to -3.75
     - -17 to -3.75
   * - 2
     - 0x905E
     - -482.25 to 446.25
     - all
     - -141 to 128.25
     - -70 to 41.5
     - -34 to -1.5
     - -17 to -2.75
   * - 3
     - 0x797C
     - -482.25 to 446.25
     - all
     - -141 to 119.5
     - -70 to 39.5
     - -34 to -2.5
     - -17 to -2.75
   * - 4
     - 0xBB0E
     - -484.25 to 372.25
     - -283 to 182.25
     - -141 to 64.25
     - -70 to 21.25
     - -34 to -12.75
     - -17 to -5.25
   * - 5
     - 0x3825
     - -482.25 to 446.25
     - all
     - -141 to 113.25
     - -70 to 36.25
     - -34 to -5.75
     - -17 to -4.75
   * - 6
     - 0x3333
     - -482.25 to 446.25
     - all
     - -141 to 130.75
     - -70 to 42.75
     - -34 to -1.25
     - -17 to -2.5
   * - 7
     - 0xF136
     - -482.25 to 446.25
     - all
     - -141 to 128.5
     - -70 to 41.5
     - -34 to -0.5
     - -17 to -2.75
   * - 8
     - 0x178E
     - -482.25 to 446.25
     - all
     - -141 to 123
     - -70 to 40
     - -34 to -3
     - -17 to -3.75
   * - 9
     - 0xAFE8
     - -510.25 to -508.75
     - -283 to -264.75
     - -141 to -113.75
     - -44.25 to -14.75
     - -34 to -18.75
     - -17 to -5.25
   * - 10
     - 0x62D3
     - -482.25 to 446.25
     - all
     - -141 to 103.25
     - -70 to 33.25
     - -34 to -3.75
     - -17 to -4.75
   * - 11
     - 0xFBA4
     - -482.25 to 446.25
     - all
     - -141 to 101.25
     - -70 to 32.25
     - -34 to -6.75
     - -17 to -4.25
   * - 12
     - 0xC11D
     - -484.25 to 446.25
     - -283 to 215.25
     - -141 to 74.25
     - -70 to 23.25
     - -34 to -12.75
     - -17 to -5.75
   * - 13
     - 0xEE05
     - -482.25 to 446.25
     - all
     - -141 to 117.25
     - -70 to 37.25
     - -34 to -4.75
     - -17 to -4.75
   * - 14
     - 0x5B0D
     - -482.25 to 142.25
     - -150.25 to 74.25
     - -83.25 to 32.25
     - -70 to 11.25
     - -34 to -16.75
     - -17 to -6.75
   * - 15
     - 0xD845
     - -510.25 to -508.75
     - -283 to -257.75
     - -75.25 to -47.75
     - -50.25 to -10.75
     - -34 to -20.75
     - -17 to -8.75

Sequences 9 and 15 are missed at most positions halfway between taps from J = 142 up (234 and 227
of the 281 with J = 284), where every other sequence misses fewer than half, and they set the
halfway column of the first table. Only with J = 1,024 is a path confirmed with another slot, at 31
of the sweep's 130,720 paths, all from 489.25 upwards.

With J = 1,024 most sequences are missed at every second halfway position from -510.5 to about
-482.5 and from about 446.5 to 488.5, which shortens their stretch. At -510.5 the tap at -512,
outside the band, is larger than the path's own taps, so neither of them is a peak. At the other
positions the path's largest tap lies 1.5 taps from it, outside the taps that the sweep looks at,
and for nearly all of them that tap is confirmed with the right slot. From about 489 upwards nearly
every position is missed.

``test_txid_reach_by_lane_length`` runs a coarser form of the sweep for J = 284 and 142, with q in
steps of 1.25 taps, sequence 3 in group 1, sequence 5 in group 2 and slots 3, 5, 9 and 12 enabled.
It checks that every position up to 114.25 and 36.25 is confirmed and not every one above, and that
the ratio stays within 10.4 to 21.1 and 6.3 to 23.6.

Some channels fall outside these rates. A tap 1 to 15 taps after a signed path, or 8 to 23 taps
before another path, can be confirmed by chance, with a slot that may not be on air. In the first
case the window holds the later chips of the signed path, and in the second the other path adds its
own amplitude to every slot's score. Neither can be told from the tap's own chips, so the check is
left as it is. Two transmitters of a group are told apart reliably only when their paths are more
than 23 taps apart.

A listed tap without a signature stays unconfirmed when no path lies within those distances.

The signature taps also enter the profile. They lie at a * \|h\| (-24 dB) for a path on a tap, and
spread for a path between taps, up to -13.5 dB of the path's strongest tap with the example
sequences. ``LEVEL_THRESHOLD`` must therefore sit above the strongest path's level less 13.5 dB, or
signature taps are listed. A listed signature tap can be confirmed. The tap of chip m (m up to 7)
holds 8 - m chips of its own sequence at its own amplitude in its window, so a partial sum of one
chip already gives a ratio of 16, and chips of equal amplitude can make it a local peak. With a
path of slot 3 on tap -60 in 2K PP1, ``LEVEL_THRESHOLD`` 32 dB under it and ``PEAK_DEPTH`` 16, 2 of
the 15 listed signature taps are confirmed, with slots 5 and 3.

Schedule and throughput
=======================

A run starts when the store write of the pair's last pilot has landed (Interface, Run trigger).
Both groups' lists must leave within 14,000 cycles in every mode, counted at the pins as the
interface document sets out (Interface, Result stream).

.. list-table::
   :header-rows: 1
   :widths: 50 34 16

   * - phase
     - derivation
     - cycles
   * - interpolation pass E, lane E
     - 1,024 points at one a cycle, store read, a register on the selected store half, and the
       filter pipeline (unit test)
     - 1,043
   * - transform, lane E, with interpolation pass O beside it
     - 10 stages of 512 butterflies without a gap, 7-cycle loop and done. Pass O takes 1,043 of
       these cycles.
     - 5,130
   * - transform, lane O
     - as lane E
     - 5,130
   * - separation pass, peak search beside it
     - 1,024 taps, loop and done
     - 1,034
   * - TxID check, group 1
     - 16 steps of 38 and a tail of 10
     - 618
   * - TxID check, group 2, header and group 1 streamed beside it
     - 16 steps of 38 and a tail of 10
     - 618
   * - stream of group 2's entries
     - ``PEAK_DEPTH`` words (16 at most), the output pipeline, and one cycle for each list read
       served while the word source has a word (at most two, since served accesses are at least
       7 clk_cfg cycles apart)
     - 20, at most 22
   * - total
     -
     - 13,593, at most 13,595

The phases leave 407 cycles (2.9%) under the limit, or 405 with two list reads in group 2's stream.
The trigger latency from the pin register to the landed store write, and the cycle or two between
phases, come out of that margin. The testbench measures the worst pair of the sustained workload
(``tests/cases/workload``) at 13,596 cycles (commit c8d3bbd, the TxID check on its ring). The
interpolator's second pass adds no cycle, and on its own it left all 11 testbench logs unchanged
line for line (13,512 cycles at commit 5d8ade6, as in release 1.0). The shared list selection left
the figure at 13,512 on its own (commit b90e8fa), because the testbench reads the lists only once
``STATUS.busy`` is 0. On the merge of all three changes (commit 31f206b) all 11 testbench runs
pass, and the worst pair is 13,596 cycles.

The register on the store half was added after placement, because the half select fanned out to
all four store outputs and took about 4.8 ns of buffers once placed. It costs one cycle a run.

Stages of the transform follow each other without a gap. The butterfly order puts every read of an
address in one stage after the write-back of that address in the stage before, with 249 cycles to
spare, which the transform's unit test checks with a hazard monitor on the bank ports.

Runs come at most once every two data symbols. A 2K symbol pair lasts over 43,000 cycles even in a
10 MHz channel (two symbols of 179.2 us, each with a guard interval of at least 1/128, at 120 MHz),
so a run always finishes well before the next trigger. A trigger can only meet a busy run when the
demodulator delivers in bursts, or when the processor holds ``res_ready`` low.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 28 38 34

   * - instance
     - macro
     - use
   * - pilot store, macro 0 to 3
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - combiner writes half words, interpolator reads all four in one cycle
   * - profile bank, group g, parity p (bank_g1_p0, bank_g1_p1, bank_g2_p0, bank_g2_p1)
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - port A reads, port B writes

A profile bank word holds one complex sample {re[31:16], im[15:0]}. Sample address a (10 bits)
goes to the bank of parity(a), the XOR of all ten bits, at word a[9:1]. The two operands of a
radix-2 butterfly differ in exactly one address bit, so they always sit in different banks of their
group, and the butterfly reads both and writes both in one cycle. In the separation pass both
operands have the same address, and they sit in banks of the same parity in the two groups.

Every macro sits behind its wrapper (``sram_sp_512x64``, ``sram_tp_512x32``), which ties A_DLY and
B_DLY to 1 and the BIST inputs to 0. The single-port wrapper passes the bit mask, and the two-port
wrapper ties both masks to all ones. The rules the RTL and the testbench depend on are:

1. Clock to DOUT is 6.4 to 6.7 ns at the slow corner. DOUT goes straight into a register placed at
   the macro's pin edge, in the channel.
2. The two ports of a bank have no collision logic. The transform never reads and writes one
   address of one bank in one cycle, because within a stage each address is read and written by one
   butterfly only, and the next stage reads it 249 cycles after that write or later. The two-port
   wrapper asserts the rule.
3. A store macro takes one read or one write per cycle and the interpolator's reads win. While pass
   E is active, a combiner write to word w waits until pass E has read word w. From the start of a
   run until pass O ends, a combiner write to an odd store index also waits until pass O has read
   its word. Otherwise the combiner writes freely. It holds one pending write, and ``dm_ready``
   falls while it cannot take another carrier.
4. The butterfly loop, from the edge at which a bank samples a read address to the edge at which it
   samples the write-back, is 7 edges: DOUT register, operand register at the butterfly, two
   multiply stages, one stage of add, subtract, scale and round, and the write register in the
   channel. The transform asserts the loop length.

The store interlock keeps every pilot that a run reads unchanged from the trigger to its read.
Pass E reads each word once, in order, and never waits for the combiner, so its rule cannot
deadlock. It reaches word w after about 4096 * Dx * w / Kmax cycles. The combiner, at one carrier a
cycle, reaches the same word after about 4 * Dx * w cycles, later by a factor of Kmax / 1024 (at
least 1.66, in 2K), so within one frame the rule seldom holds a write at all. It holds one write for
one or two cycles in four of the 24 modes, and ``dm_ready`` stays high. A frame that starts during
pass E brings its own grid, though, and its first symbol can reach the words sooner than pass E reads
them. After a 2K PP7 run, for example, pass E reads a word about every 60 cycles, and a 2K PP1 frame
writes one every 12 carriers, so ``dm_ready`` falls 17 times, for up to 89 cycles. The longest
stretch is 183 cycles, in a 2K PP8 frame after a 2K PP6 or PP7 run, where the write to word 18,
beyond the run's 18 words, waits for the end of pass E. ``scripts/measure_interface.sh`` runs every
pair of modes on the RTL and gives these figures. The symbol written during pass E
(l_L + 1) only replaces the older pilot of carriers with delta = 0, which has weight 0 in that run.

Lane O reads only odd store indices (macros 1 and 3). N_P2 is even and a run ends on an odd d, so
l_L + 1 is even, and delta = 0 only on even indices. Every odd index therefore needs both of its
pilots until pass O has read it, and the rule for pass O holds every write to an odd index whose
word pass O has not read, and only those. Pass O also reads each word once, in order, and never
waits, so this rule cannot deadlock either. It reads one word every 4096 / (2J - 3) cycles.

In practice the pass O rule holds a write only once the data symbol count of a frame has saturated
at 4,095. Every later symbol then has the same odd index and triggers, and the symbol after a run's
trigger writes odd indices at once. In 2K PP2, for example, those writes wait for pass O to read
word 0, about 1,050 cycles after the trigger, and ``dm_ready`` is low for up to 1,024 cycles once a
run (the front end's unit test, which forces the count to 4,092). Pass O then keeps ahead of the
combiner, and no pilot is lost. In every other case pass O is ahead of the first odd-index write:

* In one frame the first such write belongs to symbol l_L + 2, which starts at least Kmax + 1
  carriers after the trigger, and pass O reads a word faster than the combiner's 4 * Dx carriers.
* The first symbol of a new frame has l = N_P2, which is even, so it writes only even indices, and
  it cannot overtake pass E. Its second symbol starts at least Kmax + 1 carriers later, by which time
  pass O has read its last word, provided that every carrier is delivered (Interface, Transfers).

Clocks, resets, modes and crossings
===================================

clk_dsp runs everything except the register port's own interface, and the register bank lives in
clk_dsp. clk_cfg (50 MHz, asynchronous to clk_dsp) runs the four-phase port and its half of one
handshake crossing.

Register port crossing
----------------------

The cfg half registers the port pins, captures address, write enable and write data into held
registers without reset when it takes a request, and raises a request level. The level enters
clk_dsp through a ``sync_2ff``. The clk_dsp half serves the access once, in one cycle, loads the read
data register (without reset, 0 after a write) and raises an acknowledge level. That level enters
clk_cfg through another ``sync_2ff``. When it arrives, the cfg half drives ``cfg_ack`` high with the
read data and drops its request level. ``cfg_ack`` falls once the processor has dropped ``cfg_req``,
and the cfg half takes the next request only when the synchronized acknowledge is low again. The
clk_dsp half drops its acknowledge when it sees the request level low.

A read of a ``LIST_Gx`` address takes the result stream's entry selection in its service cycle. The
register bank decodes the address, raises ``list_read`` with the group (address bit 8) and the entry
index (address bits [6:3]), and loads the read data register from the fields that come back, in the
same cycle as any other read. The stream's word source does not fire in that cycle. The decode is
gated by the access pulse, and the held address is stable from two clk_dsp cycles before that pulse
until the acknowledge has been seen, so these paths are qualified data like the held fields' paths
into the count clears and the register enables, within the same ``set_max_delay`` of 8.333 ns.

The request level is reset by the clk_cfg reset. On the clk_dsp side the request synchronizer and the
acknowledge level have no reset, so the handshake state survives a clk_dsp reset. An access is served
only while the register bank is out of reset. The visible outcome of each reset in mid-access is
given in the interface document (Interface, Resets). The held fields and the read data cross as
qualified data, and their paths are bounded by ``set_max_delay -ignore_clock_latency 8.333`` in both
directions with the hold check removed. One clk_dsp period is less than the two synchronizer stages
that separate the launch of these fields from their use.

Resets
------

Each reset pin goes through its own ``reset_sync`` (three flops), so it is asserted and released on
its own clock and the clock must run during reset. The synchronizer output resets the port handshake
registers (``dm_ready``, ``res_valid``, ``cfg_ack``) and one further register stage, the core reset
stage, which resets the rest of the domain. The synchronizer output clears the core reset stage
directly, so on assertion the port and the logic behind it enter reset in the same cycle. On release
the core stage follows one cycle after the port registers, and a port opens no earlier than the
logic behind it. The plan also had the port close one cycle before the logic. The RTL does not do
that, and release 1.1 leaves it as it is (design review record). The synchronizer's middle stage
falls one cycle before its output, and since release 1.3 it keeps the port's registers from loading
at the edge at which their reset asserts: no register access completes there, and ``dm_ready`` and
``res_valid`` take 0 as their next state. So ``cfg_rdata`` changes only with an acknowledge that the
processor sees, and a neighbour sees the handshake outputs change only at clock edges of the domain.
Release 1.1's RTL, which the repository keeps, loads them at that edge, and an output that rises
there is cleared at once by the reset. A clk_dsp reset clears the run engine,
the lists, the frame and symbol count, the store's interlock state, the registers and the counts. It
leaves the SRAM contents, which are never used before a new frame has filled them. A clk_cfg reset
clears the port only. ``scan_mode`` bypasses both synchronizers. Synchronizers and port registers
sit on ungated clock branches.

Modes
-----

``func`` times clk_dsp at 8.333 ns and clk_cfg at 20 ns as asynchronous clocks, with ``scan_en``,
``scan_mode`` and ``scan_in`` held at 0. ``scan_in`` is held too, because the scan flop's setup check
on its scan data input does not depend on the scan enable, and the shift budget of 8 ns cannot fit
the functional period. ``shift`` runs both clocks at 40 ns (25 MHz) with ``scan_en`` and
``scan_mode`` held at 1, and all ports at 8 ns in and out. The reset bypass is a path of its own in
shift and is constrained there.

Scan
----

Every flop is an sg13g2_sdfrbpq_1, 7,401 in release 1.0 (run r20) and 5,953 in the synthesis of
release 1.1 (commit 31f206b). The floorplan stage swaps each flop for its scan
twin before the power grid is built, because the swap fails on IHP once the grid exists. After
global placement our own script (``flow/scan.tcl``) stitches 8 chains. Chain 0 takes every clk_cfg
flop, and the clk_dsp flops are ordered along a Hilbert curve over the core and cut into seven runs
of equal length, so that neighbours in a chain are neighbours on the die. The stages of each
synchronizer stay together and in order, and the last plain flop of a chain is moved to its end so
that no chain ends on a synchronizer. The chain lengths of release 1.1 (run r25) are:

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - chain
     - clock
     - flops
   * - 0
     - clk_cfg
     - 135
   * - 1 to 3, 5 to 7
     - clk_dsp
     - 831 each
   * - 4
     - clk_dsp
     - 832

That is 5,953 scan flops with a spread of 0.12% over the clk_dsp chains. Release 1.0 (run r20) had
135 flops on chain 0 and 1,038 on each clk_dsp chain. Our scan shift simulation shifts every chain
of the final database.

Each ``scan_in`` reaches its first flop through an AND with ``scan_en``, and the last flop reaches
``scan_out`` through another, so ``scan_out`` is 0 and ``scan_in`` is ignored while ``scan_en`` is
0. The 16 gates stand by their pins. The ``scan_en`` net reaches about one load per flop, so it is
released from case analysis while the placement repair builds its buffer tree. Falling-edge flops
and latches would need lockup latches, and the scan stage stops if it finds any.

Clock gates are only the ``clock_gate`` wrapper around sg13g2_slgcp_1, with its test enable on
``scan_en``, so the gates pass the clock in shift. The platform lists that cell as don't use, so the
flow keeps it by name (dont_touch) and lifts the flag only while the resizer works. Gates are used
where a wide register bank loads rarely: the transmitter tables, the lists, the slot accumulators
and the held register-port fields. The synthesized netlist has 67 of them in both releases (commits
eba9c33 and 31f206b).

The floorplan check traces every chain in the database, and the scan shift simulation
(``scripts/scan_shift_sim.sh``) writes the netlist, checks that ``scan_out`` is 0 with ``scan_en``
low, and shifts 512 random bits through every chain with both clocks at 25 MHz. It passes on the
placed design (4,096 bits) and fails on a chain length off by one and on a broken stitch.

The spare flops (Floorplan, Spare cells) are sg13g2_sdfrbpq_1 as well, but they are on no chain, and
the floorplan check and the chain counts leave them out.

Port budgets
============

Port budgets count from the mean clock arrival at the registers. Minimum delays are 0. Every input is
driven by sg13g2_buf_4 and every output drives 10 fF. Every input except ``res_ready`` goes straight
into a register at the pin, and every output comes straight from a register. The time left inside
the block is the period less the outside delay and the setup uncertainty of 0.25 ns.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 48

   * - interface
     - clock
     - in (ns)
     - out (ns)
     - left inside the block
   * - ``dm_``
     - clk_dsp
     - 3.3
     - 3.3
     - 4.78 ns for pin, buffer, wire and register setup or clock to output
   * - ``res_``
     - clk_dsp
     - 4.2
     - 4.2
     - 3.88 ns, which ``res_ready`` spends on the load enables of the output register and the skid
       entry (65 flops each)
   * - ``cfg_``
     - clk_cfg
     - 9.0
     - 9.0
     - 10.75 ns
   * - ``scan_`` in shift
     - both
     - 8.0
     - 8.0
     - 31.75 ns

``res_ready`` is the one input that drives logic directly. A pin register on it would repeat a word
at the first transfer or lose one when it falls. Its fanout is about 130 enables, so it is buffered
as a small tree placed under the north pins. Port registers stay within 250 ps of the mean clock
arrival at every corner. The ``dm_`` registers sit next to the clock root, but they take their clock
from the tree below the center tap like any other register, not from the trunk.

Floorplan
=========

The block is flat. With under 50,000 cells and eight macros a flat run fits the build machine, and
it needs no abstracts, no shared IR budget and no flat timing script.

Core size
---------

The outline is derived from the routed size, because the first estimate of 33,000 cells was far off.
In the first routed database (run r15) standard cells and macros took 2.297 mm2. The eight macros take
4 x (150,102 + 150,650) um2 = 1.203 mm2, so the cells after scan, tree and repair took 1.094 mm2.
Release 1.0 set its core from that figure (2,550.72 x 1,700.4 um, die 4.430 mm2). Release 1.1
recovers area with the function unchanged, and its limit asks for at least 15% fewer synthesized
cells, so its routed cells are expected at about 0.85 x 1.094 = 0.93 mm2, and cells and macros at
about 2.13 mm2. The routed release 1.1 (run r25) has 0.900 mm2 of standard cells, spare cells,
tree and repair cells included, and 2.103 mm2 with the macros, 52.3% of the core.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - item
     - value
   * - cells and macros, routed (expected)
     - 2.13 mm2
   * - core at 53% utilization
     - 2.13 / 0.53 = 4.02 mm2
   * - core at 3:2, long side east-west
     - 2,455.6 x 1,637.1 um
   * - core on the site grid (5,116 sites of 0.48 um, 433 rows of 3.78 um)
     - 2,455.68 x 1,636.74 um = 4.019 mm2
   * - die, with margins of 10.08 and 11.34 um
     - 2,475.84 x 1,659.42 um = 4.108 mm2

The die stays under the specification's die-area limit of 4.15 mm2 with 0.04 mm2 to spare. The core
width and height are set in one place, at the top of ``flow/floorplan.tcl``, and everything else in
the floorplan follows from them: the macro positions, the keep-outs, the pin ranges and what the
floorplan check expects. The width must be a whole number of sites, and the floorplan stage stops
otherwise. The height need not be a whole number of rows. Release 1.0's core, set in the same two
lines, gives exactly release 1.0's floorplan, with every macro, keep-out, row and pin in place
(run r22).

Placement of release 1.0's netlist on the new core reads 55.7% before the tree and repairs (run
r22), 3.2 points over the band of 49.5 to 52.5% that the floorplan check accepts at that stage. The
core is sized for the smaller netlist of release 1.1, which must bring the utilization into the band.
Release 1.1's placement reads 50.6% before the tree and repairs, and its routed database 52.3%
(run r25).

Regions
-------

The macros block Metal1 to Metal4, and Metal5 runs horizontally, so no signal crosses a macro stack
from north to south. All north-south traffic goes through the middle column. Both stacks are flush
with the north core edge, the pilot store with the west edge and the profile banks with the east
edge. Each stack is built from the north edge down, with a channel below each R0 macro (120 um in
the store stack, 130 um in the bank stack) and a 10 um gap below each upper MX macro. The macros
have all their signal pins on one long edge (y = 0 in R0), so each R0 and MX pair faces a shared
channel. The store stack is therefore 4 x 191.34 + 120 + 10 + 120 = 1,015.36 um tall and the bank
stack 4 x 219.77 + 130 + 10 + 130 = 1,149.08 um. With a core of W x H, the regions are (core
coordinates in um, the last two columns at the release 1.1 core):

.. list-table::
   :header-rows: 1
   :widths: 18 22 22 18 20

   * - region
     - x
     - y
     - x at 1.1
     - y at 1.1
   * - pilot store stack
     - 0 to 784.48
     - H - 1,015.36 to H
     - 0 to 784.48
     - 621.38 to 1,636.74
   * - lower west
     - 0 to 784.48
     - 0 to H - 1,015.36
     - 0 to 784.48
     - 0 to 621.38
   * - middle column
     - 784.48 to W - 685.49
     - 0 to H
     - 784.48 to 1,770.19
     - 0 to 1,636.74
   * - profile bank stack
     - W - 685.49 to W
     - H - 1,149.08 to H
     - 1,770.19 to 2,455.68
     - 487.66 to 1,636.74
   * - lower east
     - W - 685.49 to W
     - 0 to H - 1,149.08
     - 1,770.19 to 2,455.68
     - 0 to 487.66

The contents stay as in release 1.0. The lower west holds the ``dm_`` pins, the pin registers, the
combiner and the reset synchronizers. The middle column holds the interpolator (west side), the
butterfly and twiddles (east side), the register bank and port (south), and the lists and result
stream (north). The lower east holds the TxID accumulators. The macros sit at these lower-left
corners:

.. list-table::
   :header-rows: 1
   :widths: 40 15 20 25

   * - macro
     - orientation
     - position
     - at 1.1
   * - store 3, 2, 1, 0
     - R0, MX, R0, MX
     - x 0, y H - 191.34, H - 502.68, H - 704.02, H - 1,015.36
     - y 1,445.40, 1,134.06, 932.72, 621.38
   * - banks g1 p1, g1 p0, g2 p1, g2 p0
     - R0, MX, R0, MX
     - x W - 685.49, y H - 219.77, H - 569.54, H - 799.31, H - 1,149.08
     - x 1,770.19, y 1,416.97, 1,067.20, 837.43, 487.66

The middle column is 985.71 um wide at 1.1, against 1,080.75 um in release 1.0, and the lower west
and lower east regions lose 63.66 um of height.

No region holds the bank channels' input logic, and global placement counts wire length as if the
macros were not there. In release 1.1 it put the input logic of 69 of the 148 bank input registers
in the group 1 channel into the group 2 channel (5 in their own channel, 74 in the middle column),
so each of those nets runs west along the group 2 channel, north past the stack's west edge and east
along the group 1 channel, about 1,000 to 1,400 um where placement counted 580 (run r24). They
crowd the channel mouths and carry most of the antenna diodes, and the repair rounds' slowest
routing tiles lie there. Timing, DRC and antennas pass with them. Holding each group's input logic
in its own channel is left to a later release.

Channel rows
------------

Each channel keeps a 10 um halo at both pin edges, and stack sides that face the middle column keep
20 um. A store channel leaves 100 um (26.5 rows of 3.78 um) and a bank channel 110 um (29.1 rows).
The row grid starts at the core's bottom edge, so the number of whole rows in a channel depends on
where the channel falls: 25 or 26 in a store channel and 28 or 29 in a bank channel. At the 1.1 core
the store channels hold 25 and 26 rows and both bank channels 28. The smaller store channel then
holds 25 x 3.78 x 784.48 = 74,100 um2 and a bank channel 28 x 3.78 x 685.49 = 72,550 um2, the same
minimum as in release 1.0. The DOUT capture and write registers of one channel need about
18,000 um2, so a channel is about a quarter full. The floorplan check in CI
(``scripts/check_floorplan.tcl``) computes the whole rows of every channel from the macro positions
and requires all of them to span the stack's width.

Pins
----

The pin sides and their order stay as in release 1.0, and the ranges follow the macros, rounded
inwards to 10 um. In die coordinates:

.. list-table::
   :header-rows: 1
   :widths: 30 12 30 28

   * - pins
     - edge
     - range
     - at 1.1 (um)
   * - ``clk_dsp``, ``rst_dsp_n``
     - west
     - 12 to 24 um, at the southwest corner
     - 12 to 24
   * - ``dm_*``
     - west
     - from 30 um to at least 25 um below the store stack
     - 30 to 600
   * - ``res_*``
     - north
     - the middle column less at least 35 um at each side
     - 830 to 1,740
   * - ``clk_cfg``, ``rst_cfg_n``, ``cfg_*``
     - south
     - the same stretch as ``res_*`` less its east 280 um
     - 830 to 1,460
   * - ``scan_*``
     - south
     - the east 260 um of that stretch
     - 1,480 to 1,740

Spare cells
-----------

The layout carries spare cells, so that a functional fix after tape-out can be made in metal alone.
They stand in clusters, each with the mix that a small logic fix needs:

.. list-table::
   :header-rows: 1
   :widths: 20 35 15 30

   * - kind
     - cell
     - per cluster
     - use
   * - ``flop``
     - sg13g2_sdfrbpq_1
     - 2
     - a register, the design's own scan flop
   * - ``mux2``
     - sg13g2_mux2_1
     - 1
     - a select
   * - ``a21o``, ``a21oi``
     - sg13g2_a21o_1, sg13g2_a21oi_1
     - 1 each
     - AND-OR, AND-OR-invert
   * - ``nand2``, ``nor2``
     - sg13g2_nand2_1, sg13g2_nor2_1
     - 2 each
     - two-input logic
   * - ``inv``, ``buf``
     - sg13g2_inv_2, sg13g2_buf_2
     - 2 each
     - inversion, drive
   * - ``tiehi``, ``tielo``
     - sg13g2_tiehi, sg13g2_tielo
     - 1 each
     - a new constant
   * - ``hold``
     - sg13g2_tielo
     - 4
     - holds the cluster's 31 spare inputs low, at most 8 each

A cluster thus holds 15 spare gates and 4 hold ties in two abutting rows of 38.4 um, 272 um2 of
cells. Every instance is named ``spare_CLUSTER_KIND_INDEX`` (for example ``spare_07_nand2_1``), and
every net that holds spare inputs ``spare_CLUSTER_held_INDEX``. ``spare_cells.txt`` in the flow's
build folder lists each cluster's centre in die coordinates and its cells.

The clusters stand on a square lattice of 280 um, centred in the core. A lattice point over a macro
stack moves out to the stack's nearest edge inside the core if that edge is less than 140 um away,
and is dropped otherwise. Each channel gets a line of clusters along its middle, at the lattice's x
positions, 50 um from both pin edges, where the channel registers next to the pins are not
disturbed. A cluster takes the nearest free place within 40 um of its point. At the 1.1 core this
gives 52 clusters (40 beside the stacks and 12 in the channels), which is 780 spare gates and
14,150 um2 of cells, 0.35 points of utilization. The count is meant to come to about 1% of the
placed cells, and the floorplan check accepts 0.8 to 1.5%. On release 1.0's netlist it is 1.12% of
69,667 cells (run r22), and on release 1.1's routed database 1.35% of 57,763 cells (run r25). Every cluster has another
within 320 um, and every point on the rows is within 240 um of a cluster centre (193 um in run r22).

The spares are created by ``flow/spares.tcl`` in the placement stage, after global placement and the
placement repairs and before detailed placement, so they are not in the synthesized count but are in
the utilization. Their inputs are tied low and their outputs are open. A spare flop therefore has its
clock low and its reset asserted, so it is never a clock-tree sink and its Q stays 0 from power-up.
Spare flops are not stitched into the scan chains. The spares are placed FIRM, so no later stage
moves them. Every spare, hold tie and hold net except the flops is dont_touch, which keeps the
resizer from sizing, buffering or removing them. The flops are left without dont_touch because the
tree builder stops on a dont_touch flop (ODB-0370). With every input tied and Q open, no repair
reaches them. check_setup reports the spare flops' clock pins as unclocked, and the placement stage
accepts exactly those pins.

A metal-only ECO reaches a spare by name. The ECO script lifts dont_touch from the spare and its hold
net, disconnects the inputs that it needs from the hold net, connects them and the output to the
fix, and routes the changed nets incrementally. A spare flop used for a new register gets its CLK on
a leaf net of its own clock and its RESET_B on the domain's reset. The cells under every unused
spare stay as they are, so the base layers do not change.

Release 1.1 carries the spares through the tree, routing, both repair rounds and sign-off (run r25).
The floorplan check on the final database finds all 780 spare gates in their 52 clusters, and
sign-off passes with them, its netlist, equivalence, gate simulation and LVS checks included.
Equivalence holds although the spare flops have no counterpart in the synthesized netlist.

Metal-only ECO
--------------

Release 1.3 is release 1.1's routed database with two functional changes made on its spare gates.
``DROP_COUNT`` and ``OVERRUN_COUNT`` wrap at 65,536 in place of saturating, and ``ID`` reads version
2 (Interface, Registers), as in release 1.2. No port register loads at the edge at which its reset
asserts (Resets), which release 1.3 adds. The RTL, testbench and case changes are patches in
``eco/`` that make applies to a copy under ``build/eco/src``, so the repository still builds
release 1.1 unchanged. The flow's own synthesis of the patched copy is the netlist against which
sign-off proves the ECO (``build/eco/1_synth.v``, 44,294 cells as sign-off counts them, against
44,541 for release 1.1). Release 1.2's stage, without the port closing, is at its commit 474f5d4.

``flow/eco.tcl`` finds the logic that differs by query from the registers that change and maps the
difference by hand onto spares of the nearest clusters:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - registers
     - release 1.1 netlist
     - ECO
   * - bits 0 to 14 of each count
     - the increment is count + (trigger and not all ones), where not-all-ones is one nand3 whose
       two loads also read the trigger
     - the two loads move from not-all-ones to the trigger, so the increment is count + trigger
   * - bit 15 of each count
     - set-only, nor2 (clear, a21oi (low bits all ones, trigger, bit 15))
     - the a21oi's bit 15 input goes to a spare tie-low, and a spare mux2 after it picks bit 15 or
       its inverse from a spare inverter, giving bit 15 XOR (trigger and low bits all ones)
   * - ``read_data[8]``
     - the ID select (address 0) enters the bit's AND-OR at one nor2 input
     - that input goes to a spare tie-low
   * - ``read_data[9]``
     - no ID term
     - a spare a21o ORs the ID select into the read value ahead of the load gate
   * - ``cfg_rdata``, ``cfg_ack`` and the request level
     - the synchronized acknowledge reaches 34 complete terms (through one repair buffer) and the
       capture nor2
     - a spare nand2 and inverter AND the acknowledge with the clk_cfg synchronizer's middle stage
       and drive the complete terms; the capture nor2 and the scan chain keep the flop's output
   * - ``dm_ready`` and ``res_valid``
     - the next state drives the flop's D pin
     - a spare nand2 and inverter beside each flop AND the next state with the clk_dsp
       synchronizer's middle stage, which reaches them through a spare buffer beside the
       synchronizer and a chain of spare inverters, one about every 400 um and the last beside the
       gate, 6 to ``dm_ready`` and 4 to ``res_valid``

No cell is added, removed, moved or resized, and the fill stays, so the base layers do not change.
Only the nets whose pins changed lose their wires and are routed again, incrementally. The database
is filled, so no antenna diode can be added, and the stage runs no antenna repair. An antenna on a
rerouted net would have to be mended by its routing, and sign-off's antenna check judges it. Spare
buffers and inverters are the only drive that an ECO can add. The clk_dsp synchronizer sits at the
south edge, about 1.5 mm from both ``dm_ready`` and ``res_valid``, which its own flop cannot drive
within the slew limit. Each long wire of the chains ends at an inverter, whose input has 0.484 um2
of gate area against a buffer's 0.213 um2, because a wire of a few hundred um on one layer ending
at a single small gate can break the antenna ratio of 200 (run r28). The gates that the patch
leaves without loads (the two not-all-ones nand3 gates) stay in place with their inputs connected.

The ECO's own targets are checked as follows:

.. list-table::
   :header-rows: 1
   :widths: 34 30 36

   * - target
     - measured by
     - run r28 (release 1.3's sign-off)
   * - base layers, placement, clock tree, pins, pin order and outline unchanged
     - sign-off's frozen check against release 1.1's final database
     - 0 changes in each
   * - spare gates used, by name
     - the ECO stage's log (``eco_changes.txt``) and the floorplan check
     - 25 of 780: release 1.2's 8 (spare_13_tielo_0, spare_13_mux2_0, spare_13_inv_0,
       spare_12_tielo_0, spare_12_mux2_0, spare_12_inv_0, spare_04_tielo_0, spare_04_a21o_0), the
       register port's spare_05_nand2_0 and spare_05_inv_0, spare_04_buf_0, and for ``dm_ready``
       and ``res_valid`` a nand2 and an inverter each in clusters 18 and 37 and chains of 6 and 4
       inverters; 755 left
   * - nets rerouted
     - the ECO stage's log, the wiring report (``make eco-wiring``) and sign-off's frozen figure
     - 59 nets whose pins changed (25 of them new); with 8 neighbours that the detailed router
       rerouted, 67 nets have new wiring, as sign-off counts
   * - function of the patched RTL
     - sign-off's equivalence check against the patched RTL's synthesis
     - proved, 6 of 6 items, 100 of 100 outputs
   * - setup and hold at release 1.1's limits, in both modes
     - sign-off's slack check
     - setup +0.220 ns, hold +0.083 ns in func and +0.028 ns in shift
   * - slew, capacitance and antennas on the new nets
     - sign-off's electrical and antenna checks
     - no pin over a limit, 0 antenna nets
   * - clock tree as in release 1.1
     - our clock report on sign-off's extraction
     - insertion 2.451 ns, skew 0.522 ns, SRAM pins 1.172 to 1.213 ns early
   * - scan chains as in release 1.1
     - the scan shift simulation through every chain
     - 135 + 6 x 831 + 832 flops, pass

Clock tree
==========

clk_dsp enters at the southwest corner, and most sinks lie east: the profile banks, the butterfly
and the TxID accumulators. The plan was a designed trunk to a center tap in the middle column, an
H-tree to six regional taps, and leaf clusters of at most 8 sinks below them, with clock gates just
above the leaves, for 2.37 ns of insertion delay at the slow corner:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - planned stage, slow corner
     - ns
     - sum
   * - input buffer
     - 0.15
     - 0.15
   * - trunk to the center tap
     - 0.55
     - 0.70
   * - center split
     - 0.20
     - 0.90
   * - H-tree arm
     - 0.35
     - 1.25
   * - regional tap
     - 0.37
     - 1.62
   * - three leaf levels
     - 0.75
     - 2.37

The limit is 2.7 ns of insertion delay and 0.6 ns of skew over all clk_dsp flops and clock gates.
We aim at 2.4 ns and 0.35 ns. Release 1.0 kept that margin for the kit update's 10% of wire
capacitance. Release 1.1 is built on the updated kit, and keeps the margin for the wires that a later
metal-only ECO adds.

The tree as built (``flow/cts.tcl``) follows the plan down to the regional taps. Below each tap
OpenROAD's clock tree synthesis builds the leaf levels:

1. Trunk. An input buffer and a chain of sg13g2_buf_16, one about every 600 um, run east along the
   south edge and then north up the middle column to the center tap, which is placed at the mean
   position of the sinks (about 1,290, 840 um, after 4 trunk buffers).
2. Early SRAM branch. The 12 SRAM clock pins are taken off the net before the tree is built, so
   the builder neither balances nor clusters them. Their branch leaves the trunk right after the
   input buffer and follows it with a buf_16 about every 1,000 um to a split point in the middle
   column, level with the mean of the 12 pins. Each of the four SRAM channels gets its own arm,
   which starts with a buf_16 at the split and ends with a buf_16 that drives the channel's two or
   four clock pins. In run r15 one buffer at the split drove all four arms (0.65 pF of wire), and its
   0.3 ns of slew put the pins at 1.35 ns.
3. Gates cloned down to the leaves. A gate that drives a whole register bank sits high in the tree,
   and its clock pin then arrives up to 0.9 ns before the flops. So each clk_dsp gate is cloned
   until every copy serves one cluster of at most 8 flops, and each copy drives its cluster through
   one sg13g2_buf_8, because the gate alone gives 1.3 ns of slew and a buf_4 left the clock pins
   over the 150 ps slew limit at the typical corner. The 65 clk_dsp gates of the RTL become 340.
4. H-tree to six regional taps. From the center tap an arm of buf_16 (one about every 500 um) runs
   to each region's tap. The regions are cut at the macro stacks: the logic below the store stack
   (lower west), the store channels (west channels), the bank channels (east channels), the logic
   below the bank stack (lower east), and the middle column split at the median height of its
   sinks (middle south and middle north). A tap sits at the mean position of its sinks, except
   that a channel region's tap stands at the stack's edge, level between its two channels, and
   drives one buf_16 at each channel's mouth. One builder tree over both channels and the macro
   between them came out 0.58 ns wide.
5. Builder below the taps. The builder makes leaf clusters of at most 8 sinks within 60 um, since
   the kit's fanout limit of 8 binds clock nets too, from sg13g2_buf_4, buf_8 and buf_16. It also
   builds the clk_cfg tree. Where it leaves a root driving 16 or 32 buffers, each group of up to
   8 of them gets a buf_16 of its own (12 buffers in the current build).
6. Balance buffers. A gated flop comes one gate and one leaf buffer after its gate's clock pin,
   about 0.33 ns, and both pins count in the skew. So the free flops of a region should fall
   between the two. The builder puts the gates on subtrees of their own, and the stage delays those
   subtrees where that narrows the region (none in the current build). Then whole regions are
   delayed at the head of their arms until their ranges line up (one buf_16 each on the middle
   south and middle north arms), and the SRAM offset is brought into 1.1 to 1.3 ns, with buffers
   at the head of the SRAM branch when it is too early, or on the trunk just after the branch
   leaves when it is too late (three buffers here).

Clock nets are routed on Metal3 to Metal5. Before routing they are estimated with 0.6 ohm and 0.12
fF per um, what sign-off's extraction gave the routed trunk of run r15, scaled by the corner factors
of the wire estimates (Kit and wire estimates). At the slow corner that is 0.148 fF per um on the
updated kit, against 0.134 fF in release 1.0. The earlier estimate, the mean of Metal3 and Metal4,
read the tree 0.18 to 0.40 ns slower than routed, and most on the long arms. The region alignment
chosen from it put the middle south region, which got two alignment buffers for a short arm, last
once routed. With the new figures the same database reads 0.06 to 0.17 ns faster than routed in
every region.

Where the 2.687 ns of run r15 went, along the clock path of its latest flop (a transmitter table
register behind a gate in the middle south region), at the slow corner with sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - stage, run r15
     - ns
     - sum
   * - port and input buffer
     - 0.16
     - 0.16
   * - three trunk delay buffers for the SRAM offset
     - 0.39
     - 0.55
   * - trunk to the center tap (three buf_16)
     - 0.56
     - 1.11
   * - two region alignment buffers
     - 0.33
     - 1.44
   * - arm to the middle south tap
     - 0.11
     - 1.55
   * - builder levels (three)
     - 0.61
     - 2.16
   * - gate and its leaf buffer
     - 0.50
     - 2.66
   * - wire to the flop
     - 0.02
     - 2.69

The figures are the capture path's early delays scaled by the 5% derate both ways (1.05 / 0.95),
which gives the late arrival that the clock report reads.

The SRAM offset cost 0.39 ns because the SRAM branch was slow, and the region alignment 0.33 ns
because it was chosen from estimates that did not hold. Both causes are removed above. The gate
and its leaf buffer stay, because a gate's clock pin and its own flops both count in the skew, so
every gated region spans about 0.5 ns from its earliest gate to its latest gated flop.

The clock report (``scripts/clock_report.tcl``, ``make clock-report``) measures the tree at the slow
corner of the updated kit, on every clk_dsp flop and clock gate (7,118 and 340 in run r13, 5,818 and
285 in release 1.1). On a routed database it reads sign-off's SPEF when given one (``CLOCK_SPEF``)
and otherwise extracts with the kit update's rules and sign-off's slow spread of 1.12 on
capacitance, which gives the same figures on release 1.1. Before routing it takes the flow's own
estimates (``flow/rc.tcl``, and the clock wire values of ``flow/cts.tcl``). The figures of the
releases below are on sign-off's extraction:

.. list-table::
   :header-rows: 1
   :widths: 34 16 16 17 17

   * - clk_dsp, slow corner, routed
     - plan
     - limit
     - stock tree below the center tap (r12)
     - six-tap tree (r13)
   * - insertion delay, max (ns)
     - 2.37, aim 2.4
     - 2.7
     - 2.605
     - 2.645
   * - insertion delay, mean (ns)
     -
     -
     - 2.299
     - 2.371
   * - skew (ns)
     - 0.35
     - 0.6
     - 0.706
     - 0.560
   * - SRAM pins ahead of the flop mean (ns)
     - 1.1 to 1.4
     -
     - 1.119 to 1.182
     - 1.258 to 1.294
   * - SRAM pin spread (ns)
     - 0.1
     -
     - 0.063
     - 0.036

Both limits are met on r13, and sign-off's own clock checks pass. The whole run from a clean
checkout (r15) read 2.687 ns and 0.706 ns, over the skew limit, with the causes given above. On
the 53% outline with the calibrated estimates and the faster SRAM branch (run r17, 7,266 flops and
327 gates) the report reads 2.428 ns of insertion delay, 0.499 ns of skew, and SRAM pins 1.167 to
1.266 ns ahead of the flop mean within 0.099 ns. The aim of 2.4 ns is missed by 0.028 ns. With the
kit update's 10% of extra wire capacitance the same tree read 2.496 ns and 0.514 ns. Release 1.0's
signed-off tree (run r20) reads 2.573 ns and 0.472 ns, and 2.644 ns and 0.487 ns after its kit-update
ECO. On the updated kit with the design slew limits the tree stage's own estimate of release 1.0's
netlist is 2.432 ns and 0.443 ns (run r21). Release 1.1's signed-off tree (run r25, 5,818 flops
and 285 gates) reads 2.451 ns of insertion delay and 0.526 ns of skew on sign-off's slow SPEF, with
the SRAM pins 1.172 to 1.213 ns ahead of the flop mean within 0.042 ns. The aim of 2.4 ns is missed
by 0.051 ns; the tree stage's own estimate was 2.401 ns.

The SRAM branch sets the insertion delay. Its pins are 2,000 to 3,000 um of wire from the clock
pin, about six buf_16 stages, so they are reached no earlier than about 0.95 ns at the slow corner,
and the register mean must then stand 1.1 ns later. The trunk buffers that set the offset delay
every flop by the same amount. clk_cfg has about 140 sinks in the middle south and uses the
builder's tree.

SRAM clock branch
-----------------

The 12 SRAM clock pins (A_CLK of each store macro, A_CLK and B_CLK of each bank) are on the early
branch, which must reach them 1.1 to 1.4 ns before the register mean at the slow corner, with the
12 pins matched within 100 ps. This offset serves two paths:

* Hold at the SRAM inputs. The macro's slow Liberty asks for about 1.0 to 1.07 ns of hold on data,
  mask and address inputs at sharp input slews, so about 1.07 ns is planned with the hold
  uncertainty. A register launching at the register mean reaches the macro at least the branch
  offset (1.1 ns) plus its own clock to output (about 0.1 ns) after the macro's clock edge, so about
  0.15 ns remain. At the fast corner the offset shrinks to about 0.6 ns against a hold of about
  0.44 ns.
* Setup of the DOUT registers. DOUT is launched 1.1 ns early, so the read path has
  8.333 - 0.25 - 6.7 + 1.1 = 2.48 ns before register setup, wire and the 5% derate on the macro
  (0.34 ns), which leaves about 1.8 ns.

The write path into the macros loses the same offset and still has about 6.7 ns for a register, a
short wire and the macro's setup. These pins are left out of the skew figure and are reported on their
own, with the offsets in the table above. On the repaired routed databases (runs r14 and r15)
sign-off finds no hold or setup miss on any SRAM pin at any corner, and the worst hold slack of
the whole design is 0.077 ns at the fast corner.

Power grid
==========

The grid (``flow/pdn.tcl``) has Metal1 follow-pin rails, 0.44 um wide, under every row, and vertical
TopMetal1 stripes over the whole core with via stacks down to the rails. The TopMetal1 stripes are
the block's supply pins. They are 2.2 um wide, in VDD and VSS pairs 2 um apart, at a pitch of 75.6
um, which gives 33 pairs across the release 1.1 core. The plan had 10 um stripes at a pitch of 100
um. TopMetal2 belongs to the chip.

The SRAMs' supply pins (VDD!, VDDARRAY! and VSS!) stand upright on Metal4, and some VDD! pins reach
only 39 um up from the pin edge. Horizontal Metal5 straps, 2 um wide every 20 um, run over the macros
only, cross all of these pins and rise to the TopMetal1 stripes. VDD! and VDDARRAY! both connect to
VDD. The stage fails on any supply pin left unconnected.

The static IR limit is 3% per rail, 36 mV of 1.2 V, and the block is one level, so the whole 3% is
measured from the feed points. The feed points are the crossings of our TopMetal1 stripes with the
chip's TopMetal2 straps, which we assume every 100 um (Integration, Power). With 33 stripes of each
net and 16 straps that gives 528 feed points per net, which ``scripts/power_sources.tcl`` reads from
the grid into ``signoff/power_sources.toml``. The file must be written again whenever the core
changes. Release 1.0's file still held the 512 points of each net from the first core, 2,381 um
wide, so its IR figures were taken without the feed points over the east 180 um and the north 140 um
of its core. Fewer feed points can only raise the drop, so that pass is on the safe side. The power
estimate from the plan is about 60 mW, or 50 mA per rail, about 0.1 mA per feed point, so most of
the drop is in the rails and via stacks between feed points. Sign-off's static analysis with the
workload's activity gave 52.9 mW and a drop of 0.146% (1.7 mV) on the routed current netlist (run
r12), and 54.3 mW and 0.092% (1.1 mV) in the whole run from a clean checkout (run r15). Release 1.0
passed at 56.9 mW (run r20), and release 1.1 at 46.1 mW and 0.10% (1.2 mV) with feed points
regenerated from its own grid (run r25).

Timing inside the block
=======================

A 16x16 multiply takes most of a slow-corner period, so every multiplier (butterfly, interpolator
Horner steps, tap power) is split over two stages: partial products and compression, then the final
add. No multicycle or false path is planned inside one clock, and any that is added needs a proof
or a testbench assertion. We aim at 0.15 ns of setup slack at the slow corner, which is left for the
wire load of a later metal-only ECO.

Long paths found at placement are fixed in the RTL. The first placement at depth 8 missed by
0.483 ns on the TxID read address and the interpolator's store-half select (run r05), and the
changes in TxID check and Schedule and throughput cut that to 0.072 ns on one endpoint (run r07).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - stage, slow corner setup
     - WNS (ns)
     - from
   * - placement, ideal clocks
     - -0.072
     - run r07
   * - placement with scan, ideal clocks
     - +0.107
     - commit a2698d9
   * - after the tree and its repair, placement estimate
     - +0.125
     - tree stage, no run record yet
   * - routed, repair at global route only, sign-off's extraction
     - -0.816
     - run r13
   * - routed and repaired with sign-off's parasitics
     - -0.031
     - run r14
   * - the same flow from a clean checkout
     - -0.323
     - run r15
   * - two repair rounds, each from sign-off's extraction, 53% outline, clean checkout
     - +0.233
     - run r17

In r14 the last miss was one path from the inverse transform's mode register into a bank
write-data register. In r15, whose placement differs near the macros, 16 endpoints miss, from a
peak list's power register into the list entries' confirmed flags. The routed database is repaired
by a stage of its own (``flow/repair.tcl``) in two rounds, each of which starts from sign-off's
extraction of the database it reads, so that what it repairs is what sign-off will judge. Nets that a
round changes are timed from placement estimates, which read optimistic once routed: in r17 two
repaired nets came out at 2.58 ns of slew against 2.507 and one at 328 fF against 300. Each round
therefore keeps 10% of the slew and capacitance limits in hand, in func and in shift, and puts a
``buf_8`` at the driver of every net with a pin above 90% of either limit
(``flow/drive_buffers.tcl``). In release 1.1 these are the design slew limits below and the
library's capacitance limits.

Design slew limits
------------------

Without a limit of our own, repair holds a data net only to the library's 2.507 ns, the last
transition point of its slow-corner tables. Release 1.0's worst setup path (txid/count[0] to
txid/sample_sign[0], +0.136 ns in run r20) shows what that allows. A nor2_1 drove 162 fF at 2.05 ns
of slew and the inv_1 after it drove 100 fF at 0.98 ns, and the two took 3.0 ns, over a third of the
clk_dsp period. Both modes' SDC therefore set a design limit for data nets and a tighter one for
clock nets:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - nets
     - limit, slow corner
     - set by
   * - data
     - 0.80 ns
     - ``set_max_transition 0.80 [current_design]``
   * - clock
     - 0.22 ns
     - ``set_max_transition -clock_path 0.22 [all_clocks]``

Placement, the tree and every repair round work to them, because repair_design, the tree builder's
clock-net repair, repair_timing and the drive buffers all take their limits from STA. The limits are
checked at every corner, and the slow corner binds. The shift mode sets the same values, because
its nets are the same ones. ``signoff/tlde.toml`` states the data limit as ``max_slew_ns``, so that
sign-off fails an SDC that drops it. The SRAM inputs keep their own 0.595 ns limit from the macros'
Liberty, which is tighter.

A slow transition costs twice. The gate that receives it is slower, and the gate that makes it was
already slow, since a weak cell gives a slow edge only when it drives a large load. The slow-corner
tables at a load of 39 fF give these figures:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - input slew (ns)
     - inv_1 rise (ns)
     - nor2_1 rise (ns)
     - sdfrbpq_1 setup, D rising (ns)
   * - 0.019
     - 0.196
     - 0.408
     - 0.318
   * - 0.641
     - 0.497
     - 0.654
     - about 0.51
   * - 1.263
     - 0.683
     - 0.837
     - 0.611
   * - 2.507
     - 0.939
     - 1.108
     - 0.739

Every nanosecond of input slew thus adds 0.2 to 0.5 ns in the receiving gate, the most at small
slews, and 0.1 to 0.35 ns to a flop's setup time. On the driving side, a nor2_1 gives 0.84 ns of rise
transition at about 65 fF with 0.64 ns of delay, and 2.27 ns at 180 fF with 1.68 ns of delay. A net
at slew s therefore costs about 0.75 s in its driver and 0.4 s in its load, or 1.15 s in all. We hold
that sum for one stage to about a tenth of the period, the usual share for a data transition. This
gives 0.83 ns, and we round down to 0.80 ns. A stage at the limit then takes about 0.9 ns (11% of
8.333 ns), against the 3.0 ns of release 1.0's worst path. The limit also lies between the tables'
points at 0.641 and 1.263 ns, far from the 2.507 ns edge.

Sign-off holds the slew at every clock pin to 150 ps at the typical corner. The tree is built and
repaired at the slow corner, so that bar is carried over by the ratio of the two corners. For the
tree's cells (sg13g2_buf_8, sg13g2_buf_16 and sg13g2_slgcp_1) the slow tables give 1.54 times the
typical transition at the same load, for example 0.258 ns against 0.168 ns for a buf_8 at 312 fF.
The bar is therefore 0.23 ns at the slow corner. We set 0.22 ns, which reads about 143 ps at the
typical corner and leaves 7 ps for the difference between estimated and extracted wires. This is
well under the customary 5% of the period (0.42 ns), so here the sign-off bar decides. The cost is
small. A flop's clock to output grows by 0.42 ns per ns of clock slew (sdfrbpq_1, 0.272 ns at
0.019 ns and 0.402 ns at 0.329 ns), or about 0.08 ns at the limit.

Each repair round after routing keeps 10% of every limit in hand, so it repairs data nets to
0.72 ns and clock nets to 0.20 ns, and it puts a drive buffer at every net above 90% of its limit.

On release 1.0's netlist placed with the limits on the updated kit (run r21), the TxID counter path
went from +0.501 ns to +2.405 ns at placement, with its slowest edge at 0.662 ns, and the limits cost
1,769 cells and 0.4 points of utilization. After legalization 47 pins stayed over the data limit.
Twelve of them lie on the scan-input nets, which are constant in func and are buffered by the
repair stage in shift, and the other 35 read 0.80 to 0.98 ns before the tree stage's repair. After
the tree's repair only the twelve scan-input pins were over a limit, and no clock pin read over
0.22 ns. On release 1.1's final database sign-off's electrical check finds no pin over the
library's or the SDC's slew, capacitance or fanout limits at any corner in either mode (19 of 19
items, run r25), and the repair rounds left no violator by their own count.

Kit and wire estimates
======================

Release 1.1 is built on the updated kit from synthesis on. The update bans sg13g2_dlygate4sd1_1,
sg13g2_dlygate4sd2_1 and sg13g2_mux4_1, which the flow has listed as don't use from the first
synthesis (hold is fixed with sg13g2_dlygate4sd3_1 and buffers), and it adds 10% of wire capacitance
on Metal1 to Metal5. ``scripts/kit_update.py`` (``make kit``) writes copies of the installed
extraction rules and technology LEF under ``build/kit/`` with every Metal1 to Metal5 capacitance
figure times 1.10, and ``scripts/kit_update_check.py`` checks the copies. Synthesis reads the LEF copy
into its database, and sign-off's platform and every corner read the copies. Release 1.0 was signed
off on the installed kit and took the update by an ECO on its routed database, configuration
``tlde_eco``. That ECO belongs to release 1.0 and stays at commit eba9c33, from which it can be
rebuilt. Release 1.1 has no such ECO.

Sign-off keeps the rules' file name, so its slow and fast SPEF files still scale capacitance by
1.12 and 0.88 (``C_UNIT``) on top of the update, and keep resistance nominal. The flow's estimates
(``flow/rc.tcl``) take the platform's nominal layer values, which cover Metal1 to Metal5, and scale
capacitance by the product of both factors:

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - corner
     - kit update
     - sign-off spread
     - capacitance factor
   * - slow
     - 1.10
     - 1.12
     - 1.232
   * - fast
     - 1.10
     - 0.88
     - 0.968

Both factors come from measurements. In run r11 sign-off's SPEF files gave ``*C_UNIT 1.12 PF`` and
``0.88 PF`` over the same extracted values. In run r18 sign-off's extraction of one routed database
with the updated rules read 707.752 pF of wire capacitance, against 643.411 pF with the installed
rules, exactly 1.100 times as much. On release 1.1 the repair rounds' figures and sign-off's agree: the second round's start, timed
from sign-off's extraction, read +0.221 ns of setup and sign-off's final slack +0.220 ns (run r25).
The estimates before routing read lower, +0.081 ns after the tree against +0.202 ns on sign-off's
extraction of the detailed route, so they err on the safe side by 0.12 ns. The wire capacitance
itself was not compared layer by layer.

References
==========

* Frame structure channel coding and modulation for a second generation digital terrestrial
  television broadcasting system (DVB-T2), section 9.2 (pilot insertion).
* Serial Sub-threshold Circuits for Ultra-Low-Power Systems, section 4.2 (serial components in
  parallel systems), on trading datapath width for cycles.
* Sub-90nm Technologies: Challenges and Opportunities for CAD, section 2.2 (switching power
  reduction).
