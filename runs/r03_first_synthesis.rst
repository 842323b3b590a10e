First synthesis and the list depth
==================================

The first synthesis of the whole design (``make -f flow/flow.mk synth``, ORFS with
``ABC_AREA = 1``, hierarchy kept, the three banned cells as don't use) ran in about
one minute. Two things went wrong first. Yosys inferred the twiddle and mode tables
as ROMs of 7,680 bits and stopped at the platform's 4,096-bit memory check, so
``SYNTH_MEMORY_MAX_BITS`` was raised to 16 kbit (no RAM is inferred anywhere). A
trial on a scratch top had also hung in ABC for 17 minutes, which is the known hang
with an unset ``TERM`` and a long ``TMPDIR``; the flow now sets both.

::

    PEAK_DEPTH 12:  64,693 cells  2.105e6 um2 with macros
    PEAK_DEPTH  8:  60,229 cells  2.04e6 um2 with macros, 7,083 flip-flops, 66 clock gates

The plan was about 33,000 cells. The rule is to set ``PEAK_DEPTH`` within 8 to 16
to come nearest that, so it is now 8, the end of the range. The count is still far
off, and not because of the lists. Area by unit at depth 8, including sub-modules
(um2, macros taken out of the store and banks):

.. list-table::
   :header-rows: 1

   * - unit
     - area
     - plan (cells)
   * - interpolator
     - 272,000
     - 6,000
   * - transform and banks
     - 142,000
     - 7,000
   * - peak search and lists
     - 137,000
     - 4,900
   * - TxID check
     - 113,000
     - 3,800
   * - register bank
     - 85,000
     - 2,500
   * - result stream
     - 29,000
     - 400
   * - pilot combiner
     - 25,000
     - 1,500
   * - pilot store logic
     - 21,000
     - 600

The interpolator is the largest miss (runs/r02_interpolator_area.rst). The peak
search needs two power units since the groups are separated after the transform, the
TxID check's 16 complex lag accumulators take 672 flip-flops, and the stream and the
register bank each carry a full list-selection mux. About 4,000 of the cells are
buffers that ABC leaves; the figure signoff calls logic cells leaves them out.

What this costs: utilization comes out above the 53% target at the fixed core
(runs/r04_first_placement.rst), which stays listed in ``signoff/pending``. Nothing
was cut from the function to reach the plan.
