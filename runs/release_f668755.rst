Release 1.0: the fresh-clone rebuild
====================================

Run ``f668755-a`` is one ``make signoff SIGNOFF_FLAGS=--record`` of commit
f668755 from a fresh clone with an empty build folder, at 8 threads
(``NUM_CORES`` in the Makefile). Commit f668755 has the build inputs of
commit 55c649d: the commits between them change only the README, ``doc/``
and ``runs/``. The run rebuilt the level from the RTL to GDS, ran the whole
sign-off, the project's own checks and ``make handoff``, and ended with
exit status 0. Release 1.0 is commit f668755, and its figures are those of
this run.

Stage times in minutes, from the flow's logs: synthesis 3.1, floorplan 2.4,
placement 9.3, clock tree and repair 14.9 (the step 14.3), global route 8.0,
detailed route 63.9 (25.2 GB at its peak), fill 0.5, SLVT recovery 6.0,
final report and GDS 5.9. From the first command to the GDS: 1 h 55 min.

Repeatability
-------------

The run repeats run dcae1fe-a up to the filled database and run dcae1fe-b
after it, as the thread count was the same:

- The databases after global placement and after the clock tree are equal
  byte for byte to those of dcae1fe-a. Later databases differ in the file
  paths that they hold; the global-route log differs only in paths and
  times.
- The SLVT recovery chose the same 522 swaps as in dcae1fe-b (the swap lists
  are equal byte for byte).
- The final reports (``6_timing_by_corner.rpt``, ``6_clock_tree.rpt``) are
  equal to those of dcae1fe-b once the clone's path is taken out.
- ``--record`` wrote a ``runs/signoff.csv`` equal to the one that dcae1fe-b
  wrote.

Sign-off
--------

``signoff run signoff/dem.toml --record`` inside ``make signoff`` (4 jobs,
30 minutes)::

    PASS  lvs          7 of 7 items passed, 222 s
    PASS  slack        36 of 36 items passed, 574 s
    PASS  routing      6 of 6 items passed, 977 s
    PASS  drc          3 of 3 items passed, 1521 s
    PASS  mutants      2 of 2 items passed, 1751 s
    SIGNOFF PASS dem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run signoff/dem.toml --release --out build/signoff/release -j 4``
on the same build, started once the GDS was written and run beside the first
(28 minutes)::

    PASS  record       16 of 16 items passed, 0 s
    figures: bench_msym_per_s=424.95 synth_cells=66047 die_area_um2=28022
    core_area_um2=26239 cell_area_um2=9466.1 wire_length_um=3.8064e+05
    power_mw=126.27 period_ns=1.1765 setup_slack_ns=0.050269
    hold_slack_ns=0.009723 timed_endpoints=32640 exceptions=18
    excepted_endpoints=222 max_delays_ns=18.529
    SIGNOFF PASS dem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``signoff/pending`` is empty.

Own checks
----------

``make own-checks`` inside ``make signoff``; every line PASS::

    PASS clock_insertion: SS clk_core 302.3 ps, clk_smp 286.1 ps over 7369 sinks, 350 ps at most
    PASS clock_skew: SS clk_core 51.6 ps, clk_smp 21.9 ps, crossing 51.6 ps, 80 ps at most
    PASS clock_skew: TT clk_core 57.6 ps, clk_smp 25.3 ps, crossing 57.6 ps, 80 ps at most
    PASS clock_skew: FF clk_core 65.2 ps, clk_smp 28.7 ps, crossing 65.2 ps, 80 ps at most
    PASS macro_hold: SS worst 41.0 ps ... 0 of 1280 timed macro inputs below 0 ps (502 untimed)
    PASS macro_hold: TT worst 24.9 ps ...
    PASS macro_hold: FF worst 18.6 ps ...
    PASS macro_setup: SS worst 376.7 ps ... 0 of 2062 timed macro pins below 0 ps
    PASS hold_buffers: FF 4675 buffers, 340.8 um2, 3.55% of 9600 um2 of cells ... 82 needed at this corner
    PASS utilization: 53.0% at placement ...; 55.2% in 6_final.odb
    PASS slvt_share: 1.2% of cells (856 of 72668, 2.2% of their area) in 6_final.odb, 25% at most
    PASS scan_shift: 8 chains shift 7473 flip-flops as stitched, lengths 932 935 934 935 932 936 933 936
    PASS reset_x: no x on the control outputs in 426 samples over 1500 ns

The macro clock lead, a goal, is met in 47 of the 62 judged cases (30 of 31
macro clock pins at SS, 17 of 31 at FF); the input macros' read clocks miss
it the most, input macro 0 by 17.7 ps at FF.

Figures
-------

Every figure of dcae1fe-b came again; the table of ``runs/release_dcae1fe.rst``
(before and after the closure changes) and its hold-buffer table hold for
this run unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - f668755-a
   * - setup at SS
     - +50.3 ps
   * - hold at SS, TT, FF
     - +40.0, +22.7, +9.7 ps
   * - skew at SS, TT, FF
     - 51.6, 57.6, 65.2 ps
   * - clock insertion at SS
     - 302.3 ps (clk_core), 286.1 ps (clk_smp)
   * - hold buffers
     - 4,675, 340.8 um2, 3.55%; needed 16, 41, 82 at SS, TT, FF
   * - SLVT cells
     - 1.2% (856 of 72,668)
   * - utilization
     - 53.0% at placement, 55.2% final
   * - placed and synthesized cells
     - 72,668 and 66,047
   * - power, workload at TT
     - 126.3 mW
   * - workload
     - 424.95 Msym/s

Hand-off
--------

``make handoff`` inside ``make signoff``:

``make handoff`` inside ``make signoff`` (15 minutes, exit 0) wrote every
view of ``build/handoff/`` and read each back:

- ``layout_check.rpt``: PASS, 157 signal pins on M4 and M5 and 61 M9 supply
  straps agree in the database, the LEF and the GDS (KLayout).
- ``timing_check.rpt``: PASS at each corner, port budgets through the
  abstract against flat timing of the netlist and SPEF (OpenSTA), largest
  difference 0.7 ps at SS and 0.2 ps at TT and FF, 5 ps allowed.
- ``hold_buffers.rpt``, the FF table (the SS and TT tables have the same
  buffers and area, with 16 and 41 needed)::

      cause     buffers      um2 share%   slack_ps bare_slack_ps  chains  needed
      crossing       36      2.6   0.03       24.6          6.4       0       0
      macro         163     11.9   0.12       23.5        -14.2       3       3
      scan         3833    279.4   2.91       13.3        -12.9      24      26
      port          156     11.4   0.12       12.6        -18.3      35      45
      register      487     35.5   0.37       16.7         -9.3       8       8
      all          4675    340.8   3.55                                      82

``doc/integration_tables.py`` run on this hand-off's work folder wrote
``doc/integration_tables.rst`` unchanged, and the layout picture
(``6_final.png``, committed as ``runs/final_layout.png``) is equal byte for
byte to that of dcae1fe-b.

The whole ``make signoff`` took 2 h 50 min (22:46 to 01:36 UTC): 1 h 55 min
of flow, 30 minutes of sign-off, 10 minutes of own checks and 15 of
hand-off.

Not run
-------

Nothing of ``make signoff`` was left out. The detailed route of this run was
not compared marker by marker with dcae1fe-a's; both ended with none.
