=================
Integration notes
=================

tlde is one hard block of 2,401 x 1,607 um (a core of 2,381 x 1,587 um with a 10 um margin), placed
beside the demodulator with its west edge toward it. It uses Metal1 to Metal5 for signals and
TopMetal1 for its supply, and leaves TopMetal2 to the chip. These notes give what the chip needs to
place, clock, supply, time and test it. The pin behaviour is in the interface document.

Pins
====

Signal pins sit on the die edge, on Metal3 on the west edge and on Metal4 on the north and south
edges. The east edge has no pins. The order below is from the southwest corner outward, spans are in
die coordinates, and the LEF view gives the exact positions.

.. list-table::
   :header-rows: 1
   :widths: 14 26 60

   * - edge
     - span
     - pins in order
   * - west
     - y from 10 to 560 um, about 12 um apart
     - ``clk_dsp`` (lowest, at the corner), ``rst_dsp_n``, ``dm_valid``, ``dm_ready``,
       ``dm_frame_first``, ``dm_symbol_first``, ``dm_symbol_last``, ``dm_pn``, ``dm_carrier[0]`` to
       ``[12]``, ``dm_re[0]`` to ``[11]``, ``dm_im[0]`` to ``[11]``
   * - north
     - over the middle column, x from 795 to 1,705 um, about 13.5 um apart
     - from west to east: ``res_ready``, ``res_valid``, ``res_last``, ``res_data[0]`` to ``[63]``
   * - south
     - under the middle column, x from 795 to 1,705 um, about 8.8 um apart
     - from west to east: ``clk_cfg``, ``rst_cfg_n``, ``cfg_req``, ``cfg_we``, ``cfg_addr[0]`` to
       ``[15]``, ``cfg_wdata[0]`` to ``[31]``, ``cfg_ack``, ``cfg_rdata[0]`` to ``[31]``,
       ``scan_en``, ``scan_mode``, ``scan_in[0]`` to ``[7]``, ``scan_out[0]`` to ``[7]``

The result stream leaves on the north edge because the measurement processor is across the die, and
its 4.2 ns output budget leaves room for that route. The demodulator pins are in the lower half of
the west edge, next to the clock root, so their 3.3 ns budget is not spent inside the block.

Clocking
========

clk_dsp comes from the chip's clock generator at the southwest corner, on the same root as the
demodulator. The block's own tree runs from the ``clk_dsp`` pin to its registers with an insertion
delay of at most 2.7 ns at the slow corner and a skew of at most 0.6 ns. The port budgets count
from the mean arrival at our registers, so the chip must balance the demodulator's registers to
that mean. The tree after the clock tree stage, from placement estimates, has a mean arrival of
2.298 ns, a maximum of 2.602 ns and a skew of 0.546 ns, and the current tree stage gives a mean of
2.526 ns and a maximum of 2.765 ns, over the limit (Specification, Clock tree). So the demodulator's
registers should for now see the clock about 2.3 to 2.5 ns after the root's edge reaches our
``clk_dsp`` pin. The figure to balance to is the one signoff measures on our routed database
(``clock_latency_ns``), for the frozen design or the ECO, whichever the chip takes.

The block contains its own early branch to the 12 SRAM clock pins, which arrive 1.1 to 1.4 ns before
the register mean (1.175 to 1.205 ns measured). This branch leaves the trunk inside the block and
needs nothing from the chip. No port register sits on it.

clk_cfg (50 MHz) is asynchronous to clk_dsp and has its own small tree. Its insertion delay is to be
measured by signoff and is built into the Liberty view.

Power
=====

The supply pins are the TopMetal1 stripes, which run north-south over the whole core. Each stripe is
2.2 um wide, a VDD and a VSS stripe sit 2 um apart, and the pairs repeat every 75.6 um, 32 pairs in
all. The chip's TopMetal2 straps run east-west and connect to our stripes with TopVia2 where they
cross. We assume straps of each net every 100 um, the first 50 um above the core's south edge, which
gives 16 straps and 512 feed points per net. ``scripts/power_sources.tcl`` reads the stripes from the
routed grid and writes these points to ``signoff/power_sources.toml``, which signoff's IR check
uses, so the file must be generated again whenever the grid or the strap model changes.

The static IR limit is 3% of 1.2 V (36 mV) per rail, and the whole of it is measured inside the block
from these feed points. The chip's own drop down to the feed points adds to ours, so it must be held
in the chip's share of its supply budget. If the chip spaces its straps wider than 100 um, our IR
figure no longer holds and must be measured again at the chip's pitch. The estimated power is about
60 mW at 120 MHz, from the plan's cell count, and the measured figure comes from signoff's power
check on the workload's activity, which has not been run yet. The SRAM supplies VDD! and VDDARRAY! both connect to VDD.

Timing model
============

The Liberty view is written from the routed database at the slow, typical and fast corners, one
corner per session, from an SDC without input driving cells, so that the driving cell is not counted
twice in the chip's timing. Its arcs reflect our internal paths with the port budgets of the
specification met:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 42

   * - ports
     - in (ns)
     - out (ns)
     - outside the block
   * - ``dm_`` on clk_dsp
     - 3.3
     - 3.3
     - the demodulator and its wires
   * - ``res_`` on clk_dsp
     - 4.2
     - 4.2
     - the route to the processor across the die
   * - ``cfg_`` on clk_cfg
     - 9.0
     - 9.0
     - the processor's register bus
   * - ``scan_`` in shift
     - 8.0
     - 8.0
     - the test controller

The budgets count from the mean clock arrival at our registers, with minimum delays of 0, a
sg13g2_buf_4 driving each input and 10 fF on each output. ``res_ready`` is not registered at the pin.
It drives the output register's load enables, so its setup arc is longer than that of the other
inputs (about 3.9 ns of the period is left inside). Paths between clk_dsp and clk_cfg are
asynchronous and go through synchronizers, so the chip needs no timing between them across our pins.
The SDC files ``constraints/tlde_func.sdc`` and ``constraints/tlde_shift.sdc`` go with the views.

Measurement processor
=====================

Each run sends 1 + 2 * ``PEAK_DEPTH`` words on ``res_``, 17 at the depth of 8, at most once every
two data symbols. A run whose words are still waiting when the next pair triggers costs that pair's
run, which ``OVERRUN_COUNT`` records, so the processor should take a run's words within the two
symbols that follow (at least 43,000 cycles in 2K). The delays come in steps of
Nfft / ((2J - 3) * Dx) samples, offset and wrapped as set out in the specification (Specification,
Separation pass), and only paths within -Tu/(8 Dx) to 3 Tu/(8 Dx) are separated by group.

Reset sequence
==============

Both resets are active low and may be asserted and released at any time, asynchronously. Each must
stay low for at least three cycles of its own clock while that clock runs. At power-up:

1. Start both clocks and hold ``rst_dsp_n`` and ``rst_cfg_n`` low for at least three cycles of each.
2. Release both, in any order.
3. The processor writes the thresholds and the transmitter tables, then ``CONTROL`` with enable,
   FFT code and pattern.
4. The demodulator delivers carriers. The first frame start after the ``CONTROL`` write is taken
   with its mode and pattern, and the first run follows at the pair given for the pattern in the
   interface document.

After a reset of clk_dsp alone, every register is at its reset value again, so the processor repeats
steps 3 and 4. A reset of clk_cfg alone affects only a register access in flight, which the processor
repeats. The outcome of each case is in the interface document (Interface, Resets).

Scan
====

The block has full scan with 8 chains through all 7,253 flops (sg13g2_sdfrbpq_1). The tester shifts
at 25 MHz on both clocks with ``scan_en`` and ``scan_mode`` held at 1. ``scan_mode`` connects each
reset pin straight to its domain, so both reset pins must be held high during shift and capture,
unless the test means to reset. The clock gates pass the clock while ``scan_en`` is high. Chain 0
runs on clk_cfg and chains 1 to 7 on clk_dsp, so the tester must pulse both clocks for every shift
cycle. The chains are:

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - chain
     - clock
     - flops
     - pins
   * - 0
     - clk_cfg
     - 135
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1 to 7
     - clk_dsp
     - 1,020, 1,014, 1,017, 1,016, 1,017, 1,017, 1,017
     - ``scan_in[1]`` to ``[7]``, ``scan_out[1]`` to ``[7]``

A full load therefore takes 1,020 shift cycles, about 41 us at 25 MHz. The chains are stitched by
placement, so these lengths belong to the current database, and the flow lists every chain with its
flops in order (``scan_chains.txt`` in the flow's build folder). In functional use ``scan_en`` and
``scan_mode`` must be tied or driven to 0. ``scan_in`` is then ignored and ``scan_out`` is 0, because
both pass through an AND with ``scan_en``.

Hand-off views
==============

``make views`` builds the views from the final routed database into ``build/views/`` and then reads
every one back with the tools (``flow/views.mk``). It is built once for the frozen design and once
for the ECO.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - file
     - content
   * - ``tlde.gds``
     - full layout with the SRAM macros merged, as the flow streamed it
   * - ``tlde.lef``
     - abstract with the signal pins and the TopMetal1 supply pins. Every layer that carries metal is
       one obstruction over the whole block, so the chip routes over it on TopMetal2 only.
   * - ``tlde.v``
     - final netlist with scan and the tree, without cells that have supply pins only
   * - ``tlde_power.v``
     - the same netlist with supply connections
   * - ``tlde.spef``
     - parasitics of the routed layout from the kit's extraction rules. A database that is not fully
       routed is refused.
   * - ``tlde_slow.lib``, ``tlde_typ.lib``, ``tlde_fast.lib``
     - timing model at slow (1.08 V, 125 C), typical (1.2 V, 25 C) and fast (1.32 V, -40 C)
   * - ``tlde.sdc``, ``tlde_shift.sdc``
     - the ``func`` and ``shift`` constraints the block was signed off with
   * - ``pins.txt``
     - every pin with its edge, order along the edge, direction, layer, center and size

Until the README says that both configurations pass sign-off, the views come from the best routed
database and carry its open items. At present no routed database has been completed, so no view
set has been handed off.
