Hold repair after the clock tree
================================

Runs ``e3d8c7f-a`` and ``e3d8c7f-b`` took the placed database of ``e3d8c7f`` (with the FIFO
reset fix of ``dem_output_fifo.sv`` in the tree) through the clock tree and its timing repair.
Setup, hold and port budgets were read against the built tree, with ``repair_timing`` at the
flow's slow and fast corners and a hold margin of 20 ps.

Run ``a`` used the first tree, with direct macro taps and no padding of clk_out and clk_cfg. The
repair found 6,608 hold misses, the worst at the register port crossing::

   [INFO RSZ-0046] Found 6608 endpoints with hold violations.
   ... -181.186 | -10799.885 | u_registers/access_address[10]$_DFFE_PP_/D

The flow SDC keeps hold timed between the asynchronous clocks, because scan shift runs all four
as one group, so a clk_cfg tree 290 ps shorter than clk_core's shows up as hold on every path
between them. Once padded, the worst miss was a scan input (-95 ps), and the repair ended at
9,896 buffers. The run was stopped there to take the tree of ``cts_macro_taps.rst``.

Run ``b`` used that tree with all clocks padded to clk_core. Setup needed nothing at the slow
corner, and hold closed to the 20 ps margin with 7,403 buffers, 140 more after global routing.
Global routing had no overflow. Detailed routing was stopped at its first iteration, to leave
the threads to the clean rebuild, so the run has no DRC count.

.. list-table::
   :header-rows: 1

   * - figure
     - run a
     - run b
   * - clk_core skew at SS / FF, ps
     - 137.2 / 106.4
     - 64.4 / 42.9
   * - hold misses before repair
     - 6,608 (worst -181 ps)
     - 6,398 (worst -27 ps)
   * - hold buffers after the tree
     - 9,896
     - 7,403
   * - hold buffer area after global route, um2
     - 
     - 546 (5.7% of 9,560)

Hold buffers of run ``b`` by cause, as named after each repair:

.. list-table::
   :header-rows: 1

   * - cause
     - buffers
     - area, um2
   * - scan
     - 6,590
     - 480.4
   * - macro pins
     - 575
     - 41.9
   * - ports
     - 188
     - 13.7
   * - register to register
     - 101
     - 7.4
   * - crossing
     - 41
     - 3.0

Scan inputs take 88% of them. Each chain hop is a direct QN to SI wire, so every picosecond of
skew between neighbours at FF, plus the 10 ps uncertainty and the 20 ps margin, is paid in
buffers. Stitching the chains by leaf buffer after the tree, instead of by location before it,
is the next step to cut them.
