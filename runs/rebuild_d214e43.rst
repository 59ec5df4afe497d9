Rebuilds after the RTL freeze
=============================

Two clean rebuilds to GDS were run with ``make signoff`` this round, each
from a fresh clone, with a whole ``signoff run signoff/dem.toml`` and the own
checks after it.

- ``bd58bc7-a`` took the flow fixes of run ba4f0d4-c (the flow SDC repairs
  sample-bus hold against the shift mode's 0 ps, and repair_design keeps a
  20% slew and capacitance margin) through the old RTL, clock tree and grid.
- ``d214e43-a`` adds the RTL of commit 82827f5 (the FIFO flush on reset
  flags and the removal of registers that synthesis merged), the SLVT
  BUFx16f clock tree with measured RVT macro branches, and the stiffer power
  grid. It ran with ``SIGNOFF_FLAGS=--record`` and wrote ``runs/signoff.csv``.

A third rebuild, of 5b0c5ab (new RTL, old tree and grid), was stopped in
detailed routing so that two routers would not share the 48 GB of memory.

Stage times of d214e43-a on 8 threads, in minutes: synthesis 3.6,
floorplan 0.8, placement 6.1, clock tree and its repair 12.7 (the macro
branches are chosen from 21 trials each), global route 6.5, detailed route
56.5, fill and final report 6.2. Detailed routing started from 18,427
markers and ended with none.

Sign-off
--------

Both runs passed 24 and 25 checks respectively, among them gatesim on the
synthesized and final netlists, equiv, crossings, lvs, drc (no marker beyond
the stock ones), routing, electrical, clocks, coverage and mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - bd58bc7-a
     - d214e43-a
   * - setup slack, SS
     - +19.7 ps
     - +48.2 ps
   * - hold slack, SS / TT / FF
     - +32.3 / +13.4 / +4.7 ps (func), shift +21.9 at SS
     - +16.3 / +2.7 / -4.3 ps, both modes
   * - slew over 320 ps
     - 0 pins
     - 0 pins
   * - static drop, VDD / VSS
     - 6.23% / 5.28%
     - 1.04% / 0.96%
   * - rtl, registers
     - 166 of 7,457 not proved
     - 7,453 of 7,467 proved, 14 equal over 64 random runs
   * - placed cells / cell area
     - 75,024 / 9,575 um2
     - 75,742 / 9,690 um2
   * - power (workload, TT)
     - 126.7 mW
     - 127.5 mW

The one miss of d214e43-a::

   fail hold/func/FF: -0.004315 ns (at least 0), scan_in[4] to u_reset_cfg/sync_stage2$_DFF_P_/SI; 4 of 16223 endpoints miss, by 0.01418 ns in all
   fail hold/shift/FF: -0.004315 ns (at least 0), scan_in[4] to u_reset_cfg/sync_stage2$_DFF_P_/SI; 4 of 16249 endpoints miss, by 0.01418 ns in all

The scan inputs are timed against clk_cfg, which is padded by 11 SLVT BUFx4
at its root to clk_core's insertion, so the first flip-flop of each chain in
that domain sees its clock about 195 ps after the port edge at FF. The flow
repaired these inputs with hold buffers, and they stop up to 4.3 ps short
under sign-off's 5% derate and 10 ps uncertainty. The rest of that run's
failures were pending rows with nothing left under them (rtl, ir, record).

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - bd58bc7-a
     - d214e43-a
   * - clock insertion, latest sink at SS
     - 359.3 / 360.0 ps, fail
     - 310.7 / 314.4 ps (clk_core / clk_smp), pass
   * - clock skew with the crossing, SS / TT / FF
     - 49.7 / 39.4 / 39.0 ps, pass
     - 64.6 / 64.6 / 70.6 ps, pass
   * - macro lead
     - -8.9 to 46.2 ps at SS, -7.5 to 32.5 ps at FF, fail
     - -7.1 to 48.3 ps at SS, 3.7 to 55.8 ps at FF, fail
   * - hold buffers
     - 5.8% of cell area, pass
     - 6.0% (scan 513.4, register 34.9, port 23.3, macro 17.5 um2), pass
   * - SLVT share
     - 23.6% of the cells, pass
     - 26.0% of the cells, fail
   * - utilization
     - 52.6% at placement, 55.6% final, pass
     - 53.0% at placement, 56.0% final, pass
   * - reset simulation
     - fail (the FIFO's flush state)
     - pass, no x in 426 samples
   * - scan shift
     - pass
     - pass, 8 chains, 7,465 flip-flops

The macro branches came out as chosen at the tree step for most macros, but
the lead is measured against every register that feeds a macro, and those
spread 15 to 24 ps at SS. The FIFO's write clock, whose feeding registers
spread 45 ps, trails some of them at SS, and input macro 0's read clock leads
some by only 3.7 ps at FF. The SLVT tree and its padding, with the timing
repair after it, raised the SLVT share from 23.6% to 26.0%.

Not run: ``make own-checks`` ran the own scripts only on the final database;
the hand-off views were written but not read back by another tool.

Hold ECO
--------

``make eco`` was run on the final database of d214e43-a (4 threads). It reads
the shift-mode SDC, where the scan inputs are timed against clk_cfg as in
sign-off, finds the four misses within 0.05 ps of sign-off's figures, puts
one RVT BUFx2 before each flip-flop, legalizes only those four cells and
reroutes. The flow had not seen these misses because its own SDC times the
scan inputs against clk_core. Detailed routing was not incremental: it
rerouted every net, took 58 minutes (peak 24.4 GB) and ended with 0
violations. After it, the worst hold path at FF is +5.3 ps on an input of
input macro 3, and ``scan_in[4]`` to ``u_reset_cfg/sync_stage2`` has +7.0 ps;
setup at SS is +48.1 ps. Sign-off on the ECO database, with a scratch
configuration that points ``[files]`` at it::

   PASS  placement    4 of 4 items passed, 17 s
   PASS  slack        36 of 36 items passed, 326 s

Not run on the ECO database: routing, drc, lvs, gatesim, equiv and the rest
of the sign-off, and the own checks. The stage is not part of ``make
signoff`` yet, and correcting the flow SDC would remove the need for it.
