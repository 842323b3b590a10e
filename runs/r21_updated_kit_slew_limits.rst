r21: release 1.0's netlist placed on the updated kit with design slew limits
============================================================================

Release 1.0 was signed off on the installed kit, and the kit update's 10% of extra wire capacitance
on Metal1 to Metal5 reached only the ECO. Its worst setup path (txid/count[0] to
txid/sample_sign[0], +0.136 ns at sign-off) spent 3.0 ns in a nor2_1 driving 162 fF at 2.05 ns
of slew and an inv_1 driving 100 fF at 0.98 ns, because nothing but the library's 2.507 ns bounded
a data net. Release 1.1 is built on the updated kit from synthesis on, and both modes' SDC set a
design slew limit of 0.80 ns on data nets and 0.22 ns on clock nets (commit 14e4129). The wire
estimates scale capacitance by 1.232 at the slow corner and 0.968 at the fast one, which is the
update's 1.10 times sign-off's SPEF units of 1.12 and 0.88.

This run took release 1.0's netlist through floorplan and placement at commit 14e4129 with
``THREADS=4``, then ran ``make early``, ``make check-floorplan`` and ``make cts``. Synthesis ran again because its
inputs had changed. The netlist equals release 1.0's except for the source paths in its attributes
(61,304 cells). Only the database was remade with the updated LEF. For the comparison, release 1.0's
placement stage and report (the constraints and flow scripts of commit eba9c33) ran on the same
floorplan, also with 4 threads. r20 ran with 8 threads and has no placement figures of its own.

The updated estimates alone take release 1.0's placement from -0.091 ns to -0.296 ns, and put
3,224 pins over the new limits. With the limits in place from global placement on, the
timing-driven repair works on 1,225 nets instead of 919, and the path through the TxID counter
changes from::

     6    0.154    1.966    1.496    2.693 ^ txid/_16890_/Y (sg13g2_nor2_1)
     6    0.111    0.982    1.489    4.181 v txid/_16900_/Y (sg13g2_inv_1)
     ...
                                     0.501   slack (MET)

to a path whose slowest edge is 0.662 ns at a buf_2 the repair added::

     6    0.070    0.454    0.510    1.363 ^ txid/_16874_/Y (sg13g2_inv_1)
     6    0.208    0.662    0.654    2.017 ^ txid/place15521/X (sg13g2_buf_2)
     ...
                                     2.405   slack (MET)

(ideal clocks, placement estimates, slow corner). The worst path of both placements is the
``res_ready`` input into the result stream's data registers, where the 4.2 ns budget counts from
an ideal clock until the tree is built::

  slow corner setup: WNS 0.029 ns, TNS 0.000 ns; fast corner hold: WNS -0.273 ns

.. list-table::
   :header-rows: 1

   * - placement, slow setup and fast hold, ideal clocks
     - release 1.0 flow
     - release 1.0 placement, updated estimates and limits
     - this run
   * - setup WNS, TNS (ns)
     - -0.091, -0.09
     - -0.296, -0.91
     - +0.029, 0
   * - worst register-to-register slack, clk_dsp (ns)
     - +0.164
     - -0.187
     - +0.682
   * - txid/count[0] to txid/sample_sign[0] (ns)
     - +0.501
     - not read
     - +2.405
   * - hold WNS (ns, repaired after the tree)
     - -0.274
     - -0.273
     - -0.273
   * - pins over the slew limit
     - 2 (Liberty's 2.507 ns)
     - 3,224
     - 47
   * - pins over the capacitance and fanout limits
     - 0, 0
     - 0, 0
     - 0, 0
   * - standard cells, of which buffers
     - 69,608, 5,891
     - same
     - 71,377, 7,660
   * - standard-cell area, utilization
     - 1.019 mm2, 51.2%
     - same
     - 1.037 mm2, 51.6%

Twelve of the 47 pins lie on the six nets from the ``scan_in`` AND gates to their chains' first
flops (up to 3.60 ns, ``store/pending_data[19]/SCD``). Those gates are constant in func, so
placement leaves their nets alone, and the repair stage buffers them in shift, as in release 1.0,
whose placement has two scan-data pins over the library's limit. The other 35 pins read 0.80 to 0.98 ns
after legalization (``interp/_6253_/S`` and its neighbours at 0.98 ns). The tree stage's repair and
both repair rounds, which keep 10% in hand, come after them. The limits cost 1,769 cells and 0.4 points of
utilization at placement.

The tree stage then ran on this placement (``make cts``, 4 threads). From its log, with placement
estimates at the slow corner::

  balanced: mean 2.222, max 2.432, skew 0.443, SRAM offset 1.114 ns
  cts: slow setup WNS 0.114 ns, TNS 0.000 ns; fast hold WNS 0.030 ns

against mean 2.238, max 2.442, skew 0.432 ns, SRAM offset 1.175 ns, setup +0.142 ns and hold
+0.026 ns in r20's tree stage. After the tree's repair only the twelve scan-input pins stay over a
limit. None of the 8,731 clock-net input pins reads over 0.22 ns. The slowest is 0.204 ns, at the
first buffer of the west channels' arm, and no flop or clock gate sees more than 0.149 ns, which
is about 97 ps at the typical corner. The tree as built already met the clock limit, so the limit
has not yet changed it.

Global route was then tried on the tree's database with the route stage's settings. This used a
copy of the stage's first part, not a make target, and it stopped before the stage's repair.
No layer overflows (Metal2 at 33.9% and Metal3 at 28.9% of their resources), with 4.77 m of
wire. Global-route estimates give::

  global route: slow setup WNS -1.183 ns, TNS -80.146 ns; fast hold WNS -0.001 ns

and 403 pins over the slew or capacitance limit. The worst path runs from the combiner's
``buffer_read_pointer[0]`` through 29 cells into the store's ``pending_data[31]``, and it is
launched 0.55 ns after its capture clock. No earlier record gives a figure from before the
route stage's repair, so this one can't be compared. The stage's repair on global-route wires was
then run the same way, as a copy of its next part::

  global route after repair: slow setup WNS 0.376 ns, TNS 0.000 ns; fast hold WNS -0.138 ns

against -0.096 ns of setup in r20 at the same point. The hold miss is at an SRAM data input
(``banks/write_data_g1_p1[0]`` into ``bank_g1_p1`` ``B_DIN[0]``), and 130 pins are still over a
limit, 12 of them on the scan-input nets. The repair rounds after detailed routing, which this run
did not reach, are the ones that judge both with sign-off's extraction.

``make early`` gives SIGNOFF PARTIAL with lock, sdc (23 of 23), constrained (19 of 19) and
exceptions (3 of 3) passing, and its effective SDC holds both limits. ``make check-floorplan``
passes every item, at 51.6% utilization on release 1.0's die.

Not run: detailed routing, the repair rounds, the final stage and sign-off of this netlist. The slew limits
are therefore not yet judged on extracted parasitics. The factors of ``flow/rc.tcl`` were not checked
against a sign-off extraction with the updated rules. We never saw sign-off fail an SDC without
``max_slew_ns``.
