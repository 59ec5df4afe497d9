Run 4aa6625-a: one SDC, synthesis without SLVT, and the margins it gave
=======================================================================

Run ``4aa6625-a`` is a rebuild of commit 4aa6625 to GDS (8 threads, a clone of
its own), with sign-off's slack, clocks and electrical checks on the final
database. It was the first layout with the one-file SDC, whose flow mode times
the test port against clk_cfg as both sign-off modes do, and with synthesis
mapped to LVT and RVT only. It decided the margins of the next rebuild.
Stage times in minutes: synthesis 3.8, floorplan 2.2, placement 9.3, clock
tree and repair 14.2, global and detailed routing 82.6 (slowed by other jobs
on the machine), final report 7.4. Detailed routing started from 18,471
markers and ended with none.

Two earlier starts of commit 73989be were stopped in synthesis: the flow ran
in the working tree, where edits to the RTL changed the synthesis inputs
under it. Rebuilds have since run in clones of their own.

Results
-------

Sign-off (slack, clocks, electrical) passed clocks and electrical. Slack
failed hold at FF in both modes on 7 endpoints, all inputs of one macro::

    fail hold/func/FF: -0.006019 ns (at least 0), g_traceback[6].u_traceback/read_symbol[6]$_DFFE_PP_/QN
    to u_survivor_ram/g_bank[6].u_macro/addr_in[6]; 7 of 16223 endpoints miss, by 0.02376 ns in all

The four scan-in paths that missed hold at FF in run d214e43-a (-4.3 ps) are
gone: the flow now repairs them against clk_cfg.

.. list-table::
   :header-rows: 1

   * - Figure
     - d214e43-a
     - 4aa6625-a
   * - Setup at SS
     - +48.2 ps
     - +16.1 ps
   * - Hold at SS, TT, FF
     - +16.3, +2.7, -4.3 ps
     - +28.5, +4.3, -6.0 ps
   * - Worst hold miss at FF
     - scan_in to the clk_cfg chain heads
     - survivor bank 6 address and enable
   * - SLVT cells
     - 26.0% (19,659)
     - 1.0% (784, 666 in the clock tree)
   * - Hold buffers (port, scan, crossing, macro, register)
     - 7,403 in all
     - 217, 7,103, 29, 62, 279
   * - Placed cells after the tree
     - 75,742
     - 75,761

The flow's own final report read the same hold miss (fast min wns -6.0 ps,
tns -23.8 ps) and the same setup slack (16.1 ps) as sign-off.

Margins
-------

``flow/scripts/hold_margin.tcl`` wrote the fast-corner hold slack of 14,127
endpoints (all under 80 ps) on ``4_cts.odb`` as the repair after the tree saw
it, and ``scripts/hold_margin.py`` set it against sign-off's slack at FF.
Outside the macros the worst shortfall among endpoints under 40 ps of flow
slack was 14.1 ps; at the macros it was 27.6 ps, nearly all on survivor bank
6. The table and the margins taken from it (17 ps of hold margin, 24 ps of
hold uncertainty at macro clock pins, setup repaired to 50 ps) are in
``doc/plan.rst``, section Timing margins.

Tried on this run's databases
-----------------------------

- Scan restitch by clock leaf after the tree, from this run's
  ``3_place.odb`` (2 threads): scan hold buffers 6,905 to 5,486 at the same
  20 ps margin, 7,045 of 7,428 hops within one leaf (3,958 before), scan
  wire 20.3 to 23.9 mm. Scan shift and the floorplan check's scan lines
  passed on that ``4_cts.odb``.
- Macro branches chosen with both corners in the cost, from the same
  placement: insertion 352.0 to 347.8 ps and skew at FF 86.2 to 75.4 ps on
  placement parasitics; macro-pin hold buffers 62 to 112.
- SLVT recovery: on this run nothing to swap (1.0%). On the routed database
  of d214e43-a it took 26.0% to 20.0% with 4,511 swaps in 208 s, with setup
  at SS unchanged at 48.2 ps.

Not run on this database: drc, lvs, ir, gatesim, rtl and the own checks.
