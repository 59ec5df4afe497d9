First synthesis and placement
=============================

The first run at full size took the RTL of commit db4acee through ORFS
synthesis (CORNER = WC, LVT first with RVT and SLVT, empty adder map,
``-noabc``, hierarchical) and through detailed placement on the planned
4:1 strip, with the scan swap after floorplan and the eight chains stitched
after global placement. Clocks are ideal and parasitics are estimated.

Cell count
----------

Synthesis gave 66,621 standard cells against the plan's estimate of about
44,500. The macros add 4,882 um2. Design review finding 10 asked for this
comparison.

.. list-table:: Cells by unit after placement (``make place``, 3_place.odb)
   :header-rows: 1

   * - Unit
     - Cells
     - Area (um2)
     - Plan
   * - branch metrics
     - 11,926
     - 1,635.5
     - 6,000
   * - trellis with 8 ACS
     - 10,723
     - 1,361.4
     - 4,000
   * - interpolator
     - 7,027
     - 921.4
     - 5,000
   * - context pipeline
     - 6,421
     - 934.4
     - 2,500
   * - matched filters
     - 6,266
     - 795.8
     - 7,000
   * - traceback, 8 engines
     - 4,854
     - 679.4
     - 3,000
   * - error detectors
     - 4,099
     - 568.3
     - 2,500
   * - derotator
     - 3,396
     - 420.6
     - 4,000
   * - registers and register port
     - 3,326
     - 521.9
     - 3,000
   * - slot scheduler
     - 2,371
     - 304.3
     - 2,000
   * - loop filters
     - 1,713
     - 204.9
     - 2,500
   * - output FIFO
     - 1,603
     - 209.3
     - 1,500
   * - sample writer
     - 962
     - 143.8
     - 1,500
   * - wrappers, resets, top, taps and placement buffers
     - 6,822
     - 338.0
     -
   * - total
     - 71,509
     - 9,039.0
     - about 50,000 placed

The branch metrics, trellis and context pipeline are two to three times
their estimates. The branch metrics form 64 three-term sums a symbol, each
rounded on its own, and the radix-4 trellis needs 32 adders and 24
comparators a cycle plus 18 comparators for the best state. ASAP7 has no
multiplexer or enable flip-flop, so the many selections and the half-rate
pipeline registers of the context cost more than planned. ACS_UNITS stays at
8, because the specification's workload goal of 425 Msym/s holds only there,
and neither padding nor cutting the function is allowed, so the planned size
is corrected to about 71,500 placed cells before the clock tree and hold
repair.

Floorplan and timing
--------------------

The first placement on the planned 302.4 x 75.6 um core reached 61%, so the
core was resized to 328.32 x 79.92 um, which gives 53.1% and keeps the 4:1
strip (4.11). Setup at SS after placement has no negative slack; the worst
register path has +27.5 ps, from ``u_core/u_trellis/valid[1]`` into
``g_acs[2].u_acs`` (about 21 logic levels and 2 buffers, a ripple carry in
the add). Hold at FF is -13.6 ps before the tree, on macro input pins
(``u_output_fifo/ram_write_data[49]``, ``u_sample_writer/write_enable[2]``)
and on one scan input.

.. image:: first_placement.png
   :width: 100%

Not checked in this run: the clock tree, routing, parasitics from
extraction, and every sign-off check beyond ``signoff run --early``, which
passed its five checks on this database.
