Closure rebuild and release 1.0
===============================

Run ``dcae1fe-a`` is one ``make signoff SIGNOFF_FLAGS=--record`` of commit
dcae1fe from a fresh clone with an empty build folder, at 8 threads. It took
the closure changes through the whole flow: the one-file SDC, synthesis on
LVT and RVT, the scan chains restitched by clock leaf after the tree, macro
branches chosen on both corners, setup repaired to 50 ps and hold to 17 ps
(24 ps of hold uncertainty at macro clock pins), and the SLVT recovery before
the final views. The RTL is that of commit ae354fc (design review findings R1
and R2).

Stage times in minutes: synthesis 3.3, floorplan 2.1, placement 10.2, clock
tree and repair 15.2, global route 9.2, detailed route 58.3 (25.2 GB),
final report 9.8 (5.2 of it the SLVT recovery). Detailed routing started
from 19,080 markers and ended with none.

What failed, and why
--------------------

Sign-off of dcae1fe-a: 24 checks passed and four failed::

    FAIL  routing   fail rules/Min_Area/M2: 24726 in .../routing/violations.txt ...
                    note: no wire has a patch: extract_parasitics drops them, so write
                    the database and the DEF before it
    FAIL  drc       fail rule/V1.M2.EN.2: 17317 of 'enclosure of V1 by M2 on one side : 5nm' ...
    FAIL  lvs       fail gds/wires: 10 wires, vias or pins of the database are missing
                    from the GDS: on M2 at 108.876 3.825 um, on M2 at 128.814 28.737 um ...
    FAIL  slack     fail pending/hold/func/FF: nothing fails under the pending row
                    dem:slack:hold/func/FF: remove the row

The SLVT recovery ran inside the final report's session, before that session
wrote the database and the DEF, and it extracted parasitics there to time
its swaps. Extraction drops the router's patch wires from the database in
memory, so the final database, DEF and GDS lost every patch: the minimum-area,
enclosure and corner-spacing markers of routing and drc, and the lvs wire
ends, all come from that. The slack failure is two pending rows (the scan-in
hold misses of run d214e43-a) with nothing left under them. Timing itself was
met: setup +50.3 ps at SS, hold +40.7, +22.7 and +9.7 ps at SS, TT and FF.

The fix (commit 86f20fc) chooses the swaps in a session of their own on
``6_1_fill.odb`` (``flow/scripts/slvt_recovery.tcl``, called by the final
target) and makes them in the final report's session without extracting
(``flow/scripts/slvt_apply.tcl``). The pending list is empty from commit
55c649d.

Run dcae1fe-b
-------------

Run ``dcae1fe-b`` is the final stage of dcae1fe-a run again with the scripts
of commit 86f20fc, on the same ``6_1_fill.odb``; the stages before it are
unchanged by that commit. The recovery chose the same 522 swaps (856 SLVT
cells of 72,668, 1.18%; setup at SS 54.8 ps before and 50.3 ps after, in the
flow's timing) and the final report made them from the list. The whole
sign-off and the own checks ran on its database from commit 55c649d.

Sign-off (commit 55c649d, 6 jobs, 23 minutes)::

    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  routing      6 of 6 items passed
    PASS  drc          3 of 3 items passed
    PASS  rtl          6 of 6 items passed
    SIGNOFF PASS dem: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

It wrote ``runs/signoff.csv`` (``--record``). The rtl check proved all 7,475
registers and 1,814 macro inputs against the RTL. Every own check passed
(``make own-checks``): scan shift over 8 chains of 7,473 flip-flops, the
four-state reset simulation, clock insertion, skew and macro hold and setup
at SS, TT and FF, hold buffers at each corner, the SLVT share and
utilization.

The release candidate was commit 55c649d. ``signoff run signoff/dem.toml --release``
on the database of dcae1fe-b (commit 55c649d, 4 jobs, 33 minutes)::

    PASS  record       16 of 16 items passed
    SIGNOFF PASS dem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - d214e43-a
     - 4aa6625-a
     - dcae1fe-b
   * - setup at SS
     - +48.2 ps
     - +16.1 ps
     - +50.3 ps
   * - hold at SS, TT, FF
     - +16.3, +2.7, -4.3 ps
     - +28.5, +4.3, -6.0 ps
     - +40.0, +22.7, +9.7 ps
   * - hold buffers (own check)
     - 591.5 um2, 6.0%
     - 7,690 (flow count)
     - 4,675, 340.8 um2, 3.55%
   * - of them scan
     - 513.4 um2
     - 7,103 (517.8 um2)
     - 3,833 (279.4 um2)
   * - SLVT cells
     - 26.0% (19,659 of 75,742)
     - 1.0% (784 of 76,050)
     - 1.2% (856 of 72,668)
   * - clock insertion at SS
     - 314.4 ps
     - not measured
     - 302.3 ps
   * - skew at SS, TT, FF
     - 64.6, 64.6, 70.6 ps
     - not measured
     - 51.6, 57.6, 65.2 ps
   * - macro lead window (goal)
     - failed as a rule
     - not measured
     - 47 of 62 cases met
   * - placed cells
     - 75,742
     - 75,761 (after the tree)
     - 72,668
   * - IR drop VDD, VSS
     - 1.04%, 0.96%
     - not run
     - 1.04%, 0.96%
   * - power, workload at TT
     - 127.5 mW
     - not run
     - 126.3 mW

The hold buffers by cause on dcae1fe-b (hand-off report, flow mode):

.. list-table::
   :header-rows: 1

   * - cause
     - buffers
     - area, um2
     - needed at SS, TT, FF
   * - crossing
     - 36
     - 2.6
     - 0, 0, 0
   * - macro pins
     - 163
     - 11.9
     - 2, 2, 3
   * - scan
     - 3,833
     - 279.4
     - 8, 24, 26
   * - ports
     - 156
     - 11.4
     - 6, 15, 45
   * - register to register
     - 487
     - 35.5
     - 0, 0, 8
   * - all
     - 4,675
     - 340.8 (3.55% of 9,600.5 um2)
     - 16, 41, 82

"Needed" counts the buffers whose paths would miss hold at that corner
without them, from each chain's deficit at the chain's mean delay a buffer.
The worst slack of the paths they serve at FF: crossing 24.6 ps, macro 23.5,
scan 13.3, ports 12.6, register 16.7 ps (``build/handoff/hold_buffers.rpt``).

Hand-off (``make handoff``, commit 86f20fc, 18 minutes): every view written
and read back. Pins and the 61 M9 straps agree across the database, LEF and
GDS; port budgets through the abstract agree with flat timing within 0.7 ps
at SS and 0.2 ps at TT and FF, against 5 ps allowed.


Not run
-------

A ``make signoff`` of the release commit from a fresh clone was not run in
full: the release figures come from dcae1fe-b, whose stages up to the filled
database are those of the fresh-clone run dcae1fe-a.

Run f668755-a (``runs/release_f668755.rst``) is that ``make signoff``, of
commit f668755, whose build inputs are those of 55c649d. It repeated every
figure above, and release 1.0 is commit f668755.
