Scan insertion
==============

Scan went in as two steps of our own: every flip-flop became sg13g2_sdfrbpq_1 in the
floorplan stage, ahead of the power grid (scan_replace crashes on this kit once the
grid exists), and ``flow/scan.tcl`` stitched eight chains after global placement. The
clk_dsp flops are ordered along a Hilbert curve over their placed positions and cut
into seven equal runs; chain 0 takes the clk_cfg flops. Each synchronizer's stages
stay together and in order, so no chain ends on a first stage.

Two things needed care. The scan_en net drives 7,253 enables and was held at 0 by
case analysis during repair, so it stayed unbuffered with a 111 ns slew; it is now
released for the port buffering and repair. Once stitched, the functional SDC's
8.0 ns input delay on scan_in could never be met on an 8.333 ns clock, because the
scan flop's SCD setup does not depend on SCE; scan_in now passes an AND with scan_en
and is held at 0 with the test pins in func.

.. list-table::
   :header-rows: 1

   * - figure
     - before scan
     - with scan
   * - flip-flop area (um2)
     - 355,316
     - 460,595
   * - standard-cell area (um2)
     - 890,023
     - 1,008,003
   * - utilization
     - 55.4%
     - 58.5%
   * - slow setup WNS at placement (ns)
     - -0.072
     - +0.107

Chains: 135, 1020, 1014, 1017, 1016, 1017, 1017 and 1017 flops, the clk_dsp chains
within 0.6% of each other. ``scripts/scan_shift_sim.sh`` shifted 512 bits through
every chain of the placed netlist in Verilator and passed (4,096 bits); it failed on a
chain length off by one (235 wrong bits) and on a broken stitch (257). The floorplan
check traces every chain in the database and failed on a broken stitch and on one
scan enable moved off scan_en. The setup gain at placement is placement noise, not an
effect of scan.
