==============
tlde interface
==============

The block is seen through four interfaces. The demodulator delivers carriers on ``dm_`` and the
block returns two lists of taps per run on the result stream ``res_``, both on clk_dsp. The
measurement processor sets the block up and reads the lists through the register port ``cfg_`` on
clk_cfg. The ``scan_`` ports serve test only. This document gives every rule that a testbench needs
at these pins. The arithmetic behind the result words is in the specification (Specification,
Arithmetic).

Ports
=====

Budgets are the outside delays that the block meets, counted from the mean clock arrival at the
block's registers, with minimum delays of 0. Every input is driven by sg13g2_buf_4 and every output
drives 10 fF.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 9 10 48

   * - port
     - dir
     - width
     - clock
     - budget (ns)
     - function
   * - ``clk_dsp``
     - in
     - 1
     -
     -
     - 120 MHz (8.333 ns)
   * - ``rst_dsp_n``
     - in
     - 1
     - clk_dsp
     -
     - active low, asynchronous at the pin
   * - ``clk_cfg``
     - in
     - 1
     -
     -
     - 50 MHz, asynchronous to clk_dsp
   * - ``rst_cfg_n``
     - in
     - 1
     - clk_cfg
     -
     - active low, asynchronous at the pin
   * - ``dm_valid``
     - in
     - 1
     - clk_dsp
     - 3.3
     - a carrier is presented
   * - ``dm_ready``
     - out
     - 1
     - clk_dsp
     - 3.3
     - the block takes a carrier
   * - ``dm_re``, ``dm_im``
     - in
     - 12 each
     - clk_dsp
     - 3.3
     - carrier value, signed
   * - ``dm_carrier``
     - in
     - 13
     - clk_dsp
     - 3.3
     - carrier index k
   * - ``dm_symbol_first``
     - in
     - 1
     - clk_dsp
     - 3.3
     - with k = 0 of every data symbol
   * - ``dm_symbol_last``
     - in
     - 1
     - clk_dsp
     - 3.3
     - with k = Kmax of every data symbol
   * - ``dm_frame_first``
     - in
     - 1
     - clk_dsp
     - 3.3
     - with k = 0 of the first data symbol of a frame, together with ``dm_symbol_first``
   * - ``dm_pn``
     - in
     - 1
     - clk_dsp
     - 3.3
     - pilot reference chip pn_l of the current symbol, constant within a symbol
   * - ``res_valid``
     - out
     - 1
     - clk_dsp
     - 4.2
     - a result word is presented
   * - ``res_ready``
     - in
     - 1
     - clk_dsp
     - 4.2
     - the processor takes a word
   * - ``res_data``
     - out
     - 64
     - clk_dsp
     - 4.2
     - result word
   * - ``res_last``
     - out
     - 1
     - clk_dsp
     - 4.2
     - with the last word of a run
   * - ``cfg_req``
     - in
     - 1
     - clk_cfg
     - 9.0
     - four-phase request
   * - ``cfg_we``
     - in
     - 1
     - clk_cfg
     - 9.0
     - 1 for a write
   * - ``cfg_addr``
     - in
     - 16
     - clk_cfg
     - 9.0
     - byte address, bits [1:0] ignored
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg
     - 9.0
     - write data
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - 9.0
     - four-phase acknowledge
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg
     - 9.0
     - read data, valid while ``cfg_ack`` is high after a read
   * - ``scan_en``, ``scan_mode``
     - in
     - 1 each
     - both
     - 8.0 in shift
     - scan shift enable, reset synchronizer bypass, both 0 in functional use
   * - ``scan_in``
     - in
     - 8
     - both
     - 8.0 in shift
     - chain inputs, chain 0 on clk_cfg, chains 1 to 7 on clk_dsp, ignored whenever ``scan_en``
       is 0
   * - ``scan_out``
     - out
     - 8
     - both
     - 8.0 in shift
     - chain outputs, 0 whenever ``scan_en`` is 0

The parameter ``PEAK_DEPTH`` sets the list length. Its range is 8 to 16 and the block is built with 8
(Specification, Cell count). ``ID[7:0]`` reports it, and a testbench reads it there.

Every input except ``res_ready`` goes into a register at the pin, and every output comes from a
register. ``res_ready`` drives the load enables of the output register directly.

Demodulator carriers
====================

Transfers
---------

A carrier is accepted at a rising edge of clk_dsp at which ``dm_valid`` and ``dm_ready`` are both high
at the pins. ``dm_valid`` may be low in any cycle, and the block ignores the other ``dm_`` pins in a
cycle without a transfer. ``dm_ready`` can fall in any cycle. The pin registers feed a buffer of four
carriers, and ``dm_ready`` falls while that buffer could not take a carrier in each of the next two
cycles. This happens when pilot writes wait for the store (for pass E of a run to read their word,
for pass O to read the word of an odd store index, or for three cycles after a run's last pilot has
landed), and while the domain is in reset. Pass E lowers ``dm_ready`` only in the first symbol of a
frame that starts during pass E and reaches the store words sooner than pass E reads them. The
longest such stretch is 183 cycles, with that frame in 2K PP8 and the run in 2K PP6 or PP7
(``scripts/measure_interface.sh``). Pass O holds a write only once the data symbol count has
saturated at 4,095. ``dm_ready`` can then stay low for up to about 1,050 cycles after each trigger
(Specification, Memories).

The demodulator delivers every carrier of a data symbol exactly once, with k = 0 to Kmax in
ascending order on ``dm_carrier``. ``dm_symbol_first`` comes with k = 0 and ``dm_symbol_last`` with
k = Kmax. ``dm_frame_first`` comes with k = 0 of the first data symbol of a T2 frame, together with
``dm_symbol_first``. P1 and P2 symbols are not delivered. ``dm_pn`` carries the frame-level pilot
reference chip pn_l of the symbol and must stay constant for all carriers of a symbol. The block
takes it with each accepted carrier.

Frames and symbol index
-----------------------

The block takes the FFT size and the pilot pattern from ``CONTROL`` when it processes a carrier with
``dm_frame_first``, and keeps them for the whole frame. A ``CONTROL`` change therefore takes effect at
the next frame start. A carrier is processed at the 2nd clk_dsp edge after its acceptance when the
carrier buffer is empty, and at the 3rd when a carrier left from a store wait is still queued ahead
of it. While writes wait for the store, the carriers behind them wait as well, for up to the longest
``dm_ready`` stretch plus 3 cycles (Transfers). Until the first ``dm_frame_first`` after a clk_dsp
reset, the block stores nothing and starts no run.

The data symbol count d is 0 on the symbol that carries ``dm_frame_first`` and rises by 1 at each
later ``dm_symbol_first``, saturating at 4,095. The symbol index is l = N_P2 + d, where N_P2 is the
number of P2 symbols of the mode. Pilot positions and the reference sign use l, and the run trigger
uses d.

.. list-table:: FFT size (``CONTROL.fft``)
   :header-rows: 1
   :widths: 15 15 15 15 40

   * - code
     - mode
     - Kmax
     - N_P2
     - note
   * - 0
     - 2K
     - 1,704
     - 8
     -
   * - 1
     - 4K
     - 3,408
     - 4
     -
   * - 2
     - 8K
     - 6,816
     - 2
     -
   * - 3
     - reserved
     -
     -
     - a frame started with code 3 stores nothing and starts no run

Only normal carrier mode is supported.

.. list-table:: Pilot pattern (``CONTROL.pattern``)
   :header-rows: 1
   :widths: 12 12 12 12 22 30

   * - code
     - pattern
     - Dx
     - Dy
     - first run, pair (d-1, d)
     - grid carriers G in 2K, 4K, 8K
   * - 0
     - PP1
     - 3
     - 4
     - (6, 7)
     - 569, 1,137, 2,273
   * - 1
     - PP2
     - 6
     - 2
     - (2, 3)
     - 285, 569, 1,137
   * - 2
     - PP3
     - 6
     - 4
     - (6, 7)
     - 285, 569, 1,137
   * - 3
     - PP4
     - 12
     - 2
     - (2, 3)
     - 143, 285, 569
   * - 4
     - PP5
     - 12
     - 4
     - (6, 7)
     - 143, 285, 569
   * - 5
     - PP6
     - 24
     - 2
     - (2, 3)
     - 72, 143, 285
   * - 6
     - PP7
     - 24
     - 4
     - (6, 7)
     - 72, 143, 285
   * - 7
     - PP8
     - 6
     - 16
     - (30, 31)
     - 285, 569, 1,137

Scattered pilots
----------------

Carrier k of symbol l is a scattered pilot if k mod (Dx * Dy) = Dx * (l mod Dy) and k <= Kmax. Its
grid index is g = k / Dx, so the pilots of one symbol sit at g = (l mod Dy) + m * Dy for
m = 0, 1, 2 and so on. The last pilot of a symbol is the one with k + Dx * Dy > Kmax. The block finds
k by counting the accepted carriers from the one with ``dm_symbol_first`` (k = 0), so every carrier
must be delivered, in order. It compares ``dm_carrier`` with Kmax only, and it does not use
``dm_symbol_last``. The value of a carrier that is not a scattered pilot is ignored.

For example, in 2K PP3 the first data symbol of a frame has d = 0 and l = 8, so l mod 4 = 0 and the
pilots are k = 0, 24, 48 and so on up to 1,704 (72 pilots, g = 0, 4, 8 and so on). The next symbol
has l = 9 and pilots at k = 6, 30, 54 up to 1,686 (71 pilots).

Reference sign
--------------

The reference bit of a pilot is r = w_k XOR pn_l, with pn_l taken from ``dm_pn``. w_k comes from the
sequence of the generator x^11 + x^2 + 1: x[0] to x[10] are 1, x[n] = x[n-9] XOR x[n-11] for
n >= 11, and w_k = x[k], with k counted from 0 in every symbol. The first 32 values of w_k are::

  11111111111000000000110000000111

A pilot with r = 1 was sent inverted, and the block multiplies it by -1 before use. For example, in
2K PP3 with l = 8 and pn_l = 0, the pilots at k = 0, 24, 48 and 72 have r = 1, 0, 1 and 0.

Run trigger
-----------

A trigger for the pair (d - 1, d) comes with the last pilot of a symbol for which all of the
following hold:

* d is odd and d >= 2 * Dy - 1, so that every grid carrier holds two pilots of this frame
* ``CONTROL.enable`` is 1
* the frame's FFT code is not 3

``CONTROL.enable`` is read when the block processes that pilot (Frames and symbol index).
The run takes the frame's FFT size and pattern and l_L = N_P2 + d. The trigger comes once the
pilot's store write has landed, two cycles after processing. The run starts, or a count rises, at
the 4th clk_dsp edge after the pilot's acceptance with the carrier buffer empty, and at the 5th with
a carrier from a store wait queued ahead of it. No store wait reaches the last pilot of a pair, so
the trigger never comes later (``scripts/measure_interface.sh``). In 8K PP1 the last pilots lie above
the stored window and are not written, and the pilot then passes the pending write stage without a
write and triggers in the same way. Pairs that fail the conditions are no trigger and count
nothing. A trigger either starts a run or is dropped and counted (Requests that meet).

Result stream
=============

A word is accepted at a rising edge of clk_dsp at which ``res_valid`` and ``res_ready`` are both high
at the pins. Once ``res_valid`` is high, it stays high and ``res_data`` and ``res_last`` stay unchanged
until the word is accepted. Only a clk_dsp reset withdraws a word. ``res_ready`` may change in any
cycle. ``res_data`` has a meaning only while ``res_valid`` is high.

Each run sends 1 + 2 * ``PEAK_DEPTH`` words: a header, then group 1's list in list order, then group
2's list in list order. ``res_last`` is high with the last word only. Empty entries are sent too.
The header and group 1's words can leave once group 1's TxID check has ended, and group 2's words
once group 2's check has ended, so the stream may pause between group 1 and group 2. Runs never
overlap on the stream.

.. list-table:: Header word
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63:60]
     - 4'hA
   * - [59:44]
     - run number, the value of ``RUN_COUNT`` for this run (1 for the first run after reset,
       wrapping from 65,535 to 0)
   * - [43:32]
     - l_L mod 4,096
   * - [31:30]
     - FFT code of the run
   * - [29:27]
     - pattern code of the run
   * - [26:22]
     - ``PEAK_DEPTH``
   * - [21:0]
     - 0

.. list-table:: Entry word
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - [63:60]
     - group, 4'h1 or 4'h2 (also in empty entries)
   * - [59]
     - valid
   * - [58]
     - confirmed by the TxID check
   * - [57:54]
     - TxID slot that confirmed the entry, 0 when not confirmed
   * - [53:42]
     - 0
   * - [41:32]
     - delay, (d + K) mod 1024 for pass tap d (Specification, Separation pass)
   * - [31:0]
     - level, p_re^2 + p_im^2

For example a run of depth 8 that found two taps in group 1 and none in group 2 sends 17 words: the
header, two valid group 1 entries, six group 1 entries equal to 64'h1000_0000_0000_0000, and eight
equal to 64'h2000_0000_0000_0000, the last with ``res_last``.

The throughput limit is 14,000 clk_dsp cycles from the acceptance of the pair's last pilot to the
acceptance of the run's last word, with ``res_ready`` held high. The testbench prints the worst run as
``FIGURE list_cycles N``.

Register port
=============

An access is a four-phase handshake on clk_cfg:

1. The processor sets ``cfg_addr``, ``cfg_we`` and ``cfg_wdata`` and raises ``cfg_req``, in the same
   cycle or later. It holds all four until it has seen ``cfg_ack`` high.
2. The block performs the access exactly once and raises ``cfg_ack``. After a read ``cfg_rdata``
   holds the register's value while ``cfg_ack`` is high, and after a write it holds 0.
3. The processor drops ``cfg_req``.
4. The block drops ``cfg_ack``. ``cfg_rdata`` keeps its value until the next acknowledge. It has no
   reset, so it is unknown until the first acknowledge after power-up.

The processor raises the next request only after it has seen ``cfg_ack`` low. The block performs the
access in clk_dsp, so a read returns the register as it stood in the clk_dsp cycle in which the access
was served, and a write takes effect in the next clk_dsp cycle. An access takes a few cycles of each
clock, and a testbench must not rely on a fixed latency. Addresses are byte addresses and
``cfg_addr[1:0]`` is ignored.

Registers
=========

All registers are 32 bits wide and sit in clk_dsp. Bits that cannot be written read 0. A read of an
address that is not listed returns 0, and a write to it, or to a read-only register, is ignored. No
register is cleared by a read.

.. list-table::
   :header-rows: 1
   :widths: 14 24 8 14 40

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x544C_0208
     - [31:16] 0x544C, [15:8] version (2, release 1.1 reads 1), [7:0] ``PEAK_DEPTH`` (8 shown)
   * - 0x0004
     - ``CONTROL``
     - RW
     - 0
     - [0] enable, [2:1] fft, [6:4] pattern
   * - 0x0008
     - ``STATUS``
     - RO
     - 0
     - [0] busy, [1] frame valid, [3:2] frame fft, [6:4] frame pattern
   * - 0x000C
     - ``LEVEL_THRESHOLD``
     - RW
     - 0
     - [31:0] tap level threshold
   * - 0x0010
     - ``TXID_THRESHOLD``
     - RW
     - 0x0000_000C
     - [7:0] ratio of score to path amplitude, unsigned with 4 fraction bits
   * - 0x0014
     - ``RUN_COUNT``
     - RO
     - 0
     - [15:0] runs started, wraps
   * - 0x0018
     - ``DROP_COUNT``
     - RW
     - 0
     - [15:0] triggers dropped while a run computes, wraps, any write clears
   * - 0x001C
     - ``OVERRUN_COUNT``
     - RW
     - 0
     - [15:0] triggers dropped while the stream holds words, wraps, any write clears
   * - 0x0100 + 4s
     - ``TXID_TABLE_G1[s]``, s = 0 to 15
     - RW
     - 0
     - [31] enable, [15:0] chips
   * - 0x0140 + 4s
     - ``TXID_TABLE_G2[s]``, s = 0 to 15
     - RW
     - 0
     - as ``TXID_TABLE_G1``
   * - 0x0200 + 8i
     - ``LIST_G1_LEVEL[i]``, i < ``PEAK_DEPTH``
     - RO
     - 0
     - [31:0] level
   * - 0x0204 + 8i
     - ``LIST_G1_ENTRY[i]``, i < ``PEAK_DEPTH``
     - RO
     - 0
     - [31] valid, [30] confirmed, [29:26] slot, [9:0] delay
   * - 0x0300 + 8i
     - ``LIST_G2_LEVEL[i]``
     - RO
     - 0
     - as ``LIST_G1_LEVEL``
   * - 0x0304 + 8i
     - ``LIST_G2_ENTRY[i]``
     - RO
     - 0
     - as ``LIST_G1_ENTRY``

Fields
------

* ``CONTROL.enable`` allows run triggers. It is read when the last pilot of a pair is processed.
  With enable at 0 the block still follows frames and fills the pilot store, so a run can start at
  the first qualifying pair after enable is set.
* ``CONTROL.fft`` and ``CONTROL.pattern`` are taken at each ``dm_frame_first`` (codes in the tables
  above).
* ``STATUS.busy`` is 1 from the start of a run until its last word has been accepted.
* ``STATUS.frame valid`` is 1 from the first ``dm_frame_first`` that the block processes after a
  clk_dsp reset. ``STATUS`` [3:2] and [6:4] give the FFT and pattern codes taken at the last
  ``dm_frame_first``. A frame with FFT code 3 also sets frame valid, and is ignored.
* ``TXID_TABLE`` chip m is bit m of [15:0]. A chip of 0 weighs +1 and a chip of 1 weighs -1. Bits
  [30:16] are not stored and read 0.
* ``TXID_THRESHOLD`` is T of the rule 16 * score >= amplitude * T (Specification, TxID check). A
  transmitter signature with the assumed chip amplitude of 1/16 gives T = 16 for a path on a tap, and
  the reset value of 12 asks for three quarters of that. At T = 0 every valid entry whose tap is a
  local peak (Specification, TxID check) is confirmed with its best enabled slot.
* ``LIST_Gx`` entry 0 is the strongest tap. Entries with valid at 0 read 0 in every field. The
  delay field is the reported delay, as on the result stream.
* ``RUN_COUNT`` counts the runs started and holds the run number of the latest one. Dropped
  triggers do not count, so once the stream is idle ``RUN_COUNT`` equals the triggers less
  ``DROP_COUNT`` and ``OVERRUN_COUNT`` (mod 65,536), which the testbench checks at the end of
  every run. A write to it is ignored.
* Each trigger either starts a run or is dropped and counted once, in ``DROP_COUNT`` while a run
  computes (until group 2's TxID check has ended) or in ``OVERRUN_COUNT`` while the stream still
  holds words after that, never both. The three counts wrap at 65,536 and change at the same clk_dsp
  edge as the trigger that they count. So as long as neither ``DROP_COUNT`` nor ``OVERRUN_COUNT`` has
  been written since the clk_dsp reset, ``RUN_COUNT`` + ``DROP_COUNT`` + ``OVERRUN_COUNT`` equals the
  triggers since that reset (mod 65,536) in every clk_dsp cycle. A write clears a count and breaks
  the sum (five triggers, one run and four drops, then a write to ``DROP_COUNT``, give 1). The three
  are read in three accesses, each served in a cycle of its own, so what software reads is no
  snapshot. Software should take the difference of each count between two reads, reading each again
  before 65,536 events of its kind, and needs no clearing write, which would lose every trigger
  between its read and its write. Release 1.1 saturates ``DROP_COUNT`` and ``OVERRUN_COUNT`` at
  65,535 and reads version 1 in ``ID``.

Requests that meet
==================

The table gives the outcome wherever two requests meet on one register, list or unit. Where the
outcome depends on which of two asynchronous events comes first, both outcomes are stated and the
order is free.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - ``LEVEL_THRESHOLD`` written during a run
     - Both groups use the value that stands when the separation pass starts. A write served after
       that applies from the next run. From the port's side the order is free, since the service
       cycle is not visible.
   * - ``TXID_TABLE`` entry or ``TXID_THRESHOLD`` written during a run
     - The check copies the group's 16 entries and the threshold in the cycle before the group's
       first step, and uses the copy for all 16 steps of that group. A write served before that cycle
       applies to the group in this run. A write served in that cycle, or later, applies from the
       group's check in the next run, so a threshold write during group 1's check still applies to
       group 2. An entry is one register and is never taken half written. From the port's side the
       order is free, since the service cycle is not visible.
   * - ``CONTROL`` written during a run
     - No effect on the run, which holds its FFT size, pattern and l_L. New fft and pattern apply
       from the next ``dm_frame_first``, and enable from the next trigger.
   * - ``CONTROL`` written near a ``dm_frame_first``
     - The frame takes either the old or the new fft and pattern, never one of each, and the order
       is free. A write whose ``cfg_ack`` has been seen high before ``dm_frame_first`` is presented
       is always taken. The same holds for enable and the last pilot of a pair.
   * - ``LIST_Gx`` read during a run
     - The read returns the list as it stands in the cycle in which it is served. Both lists keep
       the previous run's contents until the separation pass starts, are cleared then, and fill
       during the pass. Their confirmed and slot fields change during the TxID check.
       The level and entry words of one index are two accesses and may come from different states.
       The lists are stable while ``STATUS.busy`` is 0.
   * - ``LIST_Gx`` read while the result stream sends
     - The register read always wins the list selection that it shares with the stream. It returns
       the entry as it stands in its service cycle, exactly as at any other time, and its latency
       does not change. The stream takes no word from the lists in that cycle and takes it in the
       next one with the same content, because the lists do not change while they are streamed. No
       word is withdrawn or repeated, ``res_valid`` may be low for that one cycle, and back-pressure
       on ``res_`` does not change the outcome. A run's words are delayed by at most two cycles. A
       read served in the cycle in which the separation pass starts returns the previous run's list,
       and one served later the cleared or filling list.
   * - equal levels in a list
     - The tap taken earlier in pass order stays above, because a new tap goes below every entry of
       equal or higher level. Pass order runs over d = 0 to 1023 before the offset K is added, so
       it differs from the order of the reported delay (Specification, Peak search). A tap whose
       level equals that of the last entry of a full list is discarded. A tap at or below
       ``LEVEL_THRESHOLD``, or out of band, never enters.
   * - fewer taps than ``PEAK_DEPTH``
     - The valid entries come first and the rest are empty (every field 0), in the registers and on
       the stream, where empty entries keep their group field.
   * - two TxID slots match one entry
     - Every enabled slot is scored against every valid entry. The entry goes to the slot with the
       largest score, the smallest slot number on equal scores, and is confirmed only if its tap is
       a local peak and that score meets the threshold. A slot can confirm any number of entries,
       and a disabled slot never competes.
   * - trigger while a run computes (from its start until group 2's TxID check has ended)
     - The trigger is dropped and ``DROP_COUNT`` rises by 1.
   * - trigger once group 2's TxID check has ended, while the stream still holds words of the
       last run, including the cycle in which the last word is accepted
     - The trigger is dropped and ``OVERRUN_COUNT`` rises by 1. A trigger one cycle later starts a
       run. The testbench covers the boundary by moving the acceptance of the last word with
       ``res_ready`` over a few cycles around the trigger and checks that every offset gives either
       one overrun and no run, or one run, and that the change happens between two adjacent offsets.
   * - ``DROP_COUNT`` or ``OVERRUN_COUNT`` at 65,535
     - The next trigger of its kind takes the count to 0, as 65,535 runs take ``RUN_COUNT`` to 0.
       In release 1.1 the count stays at 65,535.
   * - count cleared in the cycle of an increment
     - The write wins and the count reads 0. The increment is lost.
   * - carriers arrive while a run interpolates
     - A pilot waits while pass E has not yet read its store word, and a pilot of an odd store index
       also waits until pass O has read its word. ``dm_ready`` falls while the one pending write is
       full. No carrier is lost, and every pilot that the run reads is the one that stood at the
       trigger.

Resets
======

Each reset pin is sampled by its own clock through a three-flop synchronizer, so the clock must run
while the reset is low, and the reset must stay low for at least three cycles of its clock. Count
the rising edges of the domain's clock from the first one after the reset pin changes. The handshake
outputs of the domain (``dm_ready`` and ``res_valid``, or ``cfg_ack``) fall right after the 3rd edge
after the pin falls, so the port is closed at every edge from the 4th edge after the pin falls up
to and including the 3rd edge after it rises. A transfer at the first three edges after the fall
completes as usual. At the 3rd edge itself no register access completes, and ``dm_ready`` and
``res_valid`` take 0 rather than rising. So ``cfg_rdata`` keeps its value until an acknowledge that
the processor sees high at an edge, and a read served too late to complete at the 2nd edge is not
acknowledged. Release 1.1 lets these registers load at the 3rd edge. The rest of the domain enters
reset together with the port, and on release it leaves reset one cycle after the port's registers,
so a port opens no earlier than the cycle in which the logic behind it leaves reset. Both edges come
from registers on the domain's own clock, so a neighbour never sees a handshake output change
between edges. A
transfer has happened exactly if both valid and ready were high at an edge, during a reset too.

For example, with ``rst_dsp_n`` falling between edges 10 and 11 and rising between edges 30 and 31,
a carrier can still be taken at edge 13, and none is taken at edges 14 to 33. The testbench checks
exactly this window for both domains, and checks an access or a carrier presented in the first
cycle after the reset pin rises.

clk_dsp reset alone
-------------------

* Demodulator: ``dm_ready`` falls and no carrier is taken until the reset has ended. After it, the
  block stores nothing until the next ``dm_frame_first``, so the rest of the interrupted frame is
  ignored. A carrier presented from the first cycle after ``rst_dsp_n`` rises is taken only at an
  edge with ``dm_ready`` high.
* Result stream: ``res_valid`` falls and the word shown is withdrawn. A word is delivered only if it
  was accepted before, so the interrupted run ends on the stream without ``res_last``, and the
  processor discards it. No further word of that run is sent. The next run is number 1.
* Registers: every register, list and count returns to its reset value.
* Register port in mid-access: the clk_cfg side keeps the request and the clk_dsp side of the
  handshake keeps its state through the reset. An access not yet served waits and is served after
  the reset, once. An access served just before the reset is acknowledged as usual and is not served
  again. So a read returns either the value before the reset (if it was served before) or the reset
  value, and a write served before the reset is then cleared by it. The processor writes its set-up
  again after any clk_dsp reset.
* An access that arrives in the first cycle after the reset ends is served once, after the register
  bank has left reset.

clk_cfg reset alone
-------------------

* Register port: ``cfg_ack`` falls and the port forgets the access. The clk_dsp side completes its
  half of the handshake when it sees the request level fall. An access in flight is performed once if
  the clk_dsp side saw the request before it fell, and not at all otherwise, always with the address
  and data that the processor presented, never a mix with reset values. The processor repeats the
  access after the reset if it needs it. It may drop ``cfg_req`` during the reset or hold it
  through, and a request held through is taken as a new request once the port has left reset and
  performed then, a second time if it was performed before the reset.
* ``dm_``, ``res_``, the registers and any run are not affected.
* A request raised in the first cycle after ``rst_cfg_n`` rises is taken once the port has left reset
  and the clk_dsp side has dropped any acknowledge left from the interrupted access. It is then
  served once and acknowledged as usual.

Both resets
-----------

At power-up both resets are held low with both clocks running for at least three cycles of each
clock. The SRAM contents are not cleared and are never read before a frame has written them.

Test ports
==========

In functional use ``scan_en`` and ``scan_mode`` are held at 0. Each ``scan_in`` reaches its chain
through an AND with ``scan_en`` and each ``scan_out`` leaves through another, so ``scan_in`` is
ignored and ``scan_out`` is constant 0, from reset onwards and whatever the chains hold. The testbench
checks ``scan_out`` at every clk_dsp edge.

In scan shift both are held at 1 and both clocks run at 25 MHz. ``scan_mode`` connects each reset
pin directly to its domain, bypassing the synchronizer, and the clock gates pass the clock while
``scan_en`` is high.

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - chain
     - clock
     - flops from ``scan_in`` to ``scan_out``
   * - 0
     - clk_cfg
     - 135
   * - 1 to 3, 5 to 7
     - clk_dsp
     - 831 each
   * - 4
     - clk_dsp
     - 832

The lengths are those of release 1.1 (run r25), 5,953 flops in all. They belong to one placement,
and the flow writes them with the chains (``scan_chains.txt``). Release 1.0 (run r20) had 135 flops
on chain 0 and 1,038 on each of chains 1 to 7. The spare flops are on no chain.

Test case files
===============

Each case in ``tests/cases/<case>/`` is written by the reference model and read by the testbench with
``$readmemh``. Both files hold one 64-bit word per line, as 16 hexadecimal digits. ``stimulus.mem``
is a list of records, selected by bits [63:60]:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - [63:60]
     - record
     - fields and action
   * - 1
     - symbol header
     - [59] frame first, [58] ``dm_pn``, [57:56] fft, [55:53] pattern, [31:0] idle cycles before the
       first carrier. The testbench drives every carrier k = 0 to Kmax of the symbol with the flags
       of Demodulator carriers.
   * - 2
     - pilot
     - [44:32] k, [23:12] re, [11:0] im (signed). Pilot records follow their symbol header in
       ascending k. Every other carrier gets an arbitrary value.
   * - 3
     - register write
     - [47:32] address, [31:0] data, written through the register port before the next symbol
   * - 4
     - register check
     - [47:32] address, [31:0] expected value, read once every run triggered so far has been
       streamed and ``STATUS.busy`` is 0
   * - 15
     - end
     -

The first record of a case writes ``CONTROL``, and ``CONTROL`` is written again before any frame whose
fft or pattern changes. ``expected.mem`` holds, for every pair that triggers a run, the
1 + 2 * ``PEAK_DEPTH`` result words of the run with the run number field [59:44] set to 0. The
testbench reads ``PEAK_DEPTH`` from ``ID[7:0]`` and fails if the files were written for another depth.
A run that the block drops sends no words, so the testbench matches each received run to the next
expected run with the same header (run number masked) and compares all its words.
