Interpolator area
=================

The first interpolator evaluated the 4-tap Catmull-Rom filter from a 32-phase
coefficient table, so every output needed 16 multiplies of 16 by 12 bits (two lanes,
real and imaginary, four taps). Yosys with the typical library counted 21,358 cells
for it against 6,000 planned, 15,000 of them in the four filters.

We replaced the table with the same cubic in Horner form on the 5-bit phase, which
needs only multiplies by the phase and has no coefficient rounding, and dropped the
lane queue by reading store words just in time. Each Horner step takes two register
stages, because one multiply-add a stage needed 9.2 ns at the slow corner in a quick
Yosys, ABC and OpenSTA check.

.. list-table::
   :header-rows: 1

   * - version
     - cells
     - cycles a run
   * - coefficient table
     - 21,358
     - 1,037
   * - Horner form
     - 15,204
     - 1,042

The plan's 6,000 is not reached. The four cubics alone take about 11,000 cells at
one output a cycle, and time-sharing them would double the interpolation phase, which
the 14,000-cycle budget does not allow.
