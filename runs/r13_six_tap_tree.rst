Six-tap clock tree, routed
==========================

The clock stage now builds the planned H-tree (``flow/cts.tcl``, commit d63f68d). From the center
tap, arms of buf_16 reach six regional taps, and the builder makes only the leaf levels below each.
The two channel taps stand at the stack edges and drive one buffer at each channel's mouth. A
first trial with one tree over both channels of a stack came out 0.58 ns wide in the east channels,
because the far ends of the lower channel were reached late, and the mouth buffers brought that
to 0.18 ns. The gate copies' leaf buffers are buf_8, and roots that the builder left with 16 or
32 buffers get a level of buf_16. The tree stage's own figures, from placement estimates::

    tree: mean 2.244, max 2.483, skew 0.561, SRAM offset 0.788 ns
    region delay buffers: 0, 0, 1, 1, 0, 0
    regions lined up: mean 2.305, max 2.490, skew 0.470, SRAM offset 0.849 ns
    balanced: mean 2.697, max 2.887, skew 0.470, SRAM offset 1.241 ns

The last line shows the cost of the SRAM offset. The branch reaches the SRAM pins about 1.4 ns
after the clock pin, and the four trunk buffers that set the offset delay every flop by 0.4 ns.

The rest of the flow was unchanged, from the same netlist as r12 (floorplan and placement were
rerun from the same inputs in a folder of their own). Global routing had no overflow, and detailed
routing ended with 0 violations. Sign-off ran its parasitics, slack, electrical, clocks and antenna checks on the
final database::

    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row tlde:clocks: remove the row
    OPEN  slack        40 of 42 items passed
            fail setup/func/slow_1p08V_125C: -0.81605 ns, banks/inverse_transform/mode[1] to
            banks/write_data_g1_p0[20]; 52 of 15616 endpoints miss, by 7.528 ns in all
            fail hold/shift/fast_1p32V_m40C: -0.010743 ns, scan_in[2] to registers/read_data[28]

.. list-table::
   :header-rows: 1

   * - clk_dsp, slow corner, routed
     - r12, stock tree
     - r13, six-tap tree
     - limit
   * - insertion delay, max (our script, sign-off's SPEF)
     - 2.605 ns
     - 2.645 ns
     - 2.7 (aim 2.4)
   * - skew over flops and gates (our script)
     - 0.706 ns
     - 0.560 ns
     - 0.6
   * - SRAM pins ahead of the flop mean
     - 1.119 to 1.182 ns
     - 1.258 to 1.294 ns
     - 1.1 to 1.4
   * - sign-off's clock latency and skew
     - 2.206 ns, 0.459 ns
     - 2.269 ns, 0.471 ns
     - 2.7, 0.6
   * - clock-pin slew, typical corner
     - 187.2 ps, fails
     - 111.0 ps, passes
     - 150
   * - setup slack, slow corner
     - -0.443 ns, 90 endpoints
     - -0.816 ns, 52 endpoints
     - 0

The clock checks pass, so the tlde:clocks row is removed. Setup is worse at its worst endpoint and
better in total. The worst path is the inverse transform's mode register, which fans out across
the bank channel's mouth to the write-data registers. The insertion delay meets the limit by
0.055 ns and misses the aim of 2.4 ns, so the ECO's added wire load will not fit. Not run on this
database: the rest of sign-off, the scan shift simulation, the floorplan check and the four-state
run. The DRC miss of r12 stands here, since the floorplan fix came later.
