Macro clock taps on the register tree
=====================================

Run ``e3d8c7f-cts1`` to ``e3d8c7f-cts3`` built the clock tree on the placed database of
``e3d8c7f`` with the macro clock pins held back, then joined each macro to the register tree.
They stopped before timing repair, so only the tree was judged.

In the first two, each macro clock pin was wired straight to the input net of the nearest leaf
buffer. The clock report then showed the latest registers on exactly those branches::

   clock      corner   sinks    min_ps   mean_ps    max_ps   skew_ps  macro_ps
   clk_core   slow      7130     339.4     373.2     476.6     137.2 346.2..437.2
   clk_core   fast      7130     203.7     230.4     310.0     106.4 215.2..295.1

   LATE 476.6 u_core/u_context_pipeline/channel_at[34]$_DFFE_PP_/CLK  clkbuf_leaf_214_clk_core_regs
   LATE 474.6 u_core/u_trellis/g_acs[5].u_acs/new_metric[6]$_DFF_P_/CLK  clkbuf_leaf_131_clk_core_regs

A macro clock pin is 25 fF in the kit's Liberty, the load of some fifty flip-flops, and the
context macros put two of them on each tapped net. The branch slowed by about 100 ps, and the
macros on it were clocked late rather than early.

In the third, each macro got a BUFx12 of its own, driven from the net two levels above its
nearest leaf. The tail of late registers went away and the skew fell under the 80 ps target.

.. list-table::
   :header-rows: 1

   * - figure (clk_core)
     - direct taps
     - own tap buffer
   * - skew at SS, ps
     - 137.2
     - 74.6
   * - skew at FF, ps
     - 106.4
     - 49.2
   * - mean insertion at SS, ps
     - 373.2
     - 370.3
   * - macro clock arrival at SS, ps
     - 346.2 to 437.2
     - 341.1 to 365.7

The macros now lead the register mean by 4 to 29 ps at SS and 2 to 18 ps at FF, short of the
20 ps wanted at FF, and the mean insertion of 370 ps at SS is over the 350 ps target. Both stay
open. The same runs padded clk_smp, clk_out and clk_cfg at their roots (BUFx4) to within 15 ps
of the mean insertion of clk_core at SS. clk_out and clk_cfg are padded too because scan shift
runs all four clocks as one group, and an unpadded clk_cfg had left 6,608 hold misses of up to
181 ps at the flow's first repair.
