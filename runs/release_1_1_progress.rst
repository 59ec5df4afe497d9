=========================================
Release 1.1: lock detector, runs to date
=========================================

Release 1.1 is not signed off. This record gives the runs that decided the
lock detector change, the first trial of the ECO stage on a rebuilt 1.0
database, and the second run of the stage after its faults were mended.

Release 1.0 rebuilt (run c128844-a)
===================================

A fresh clone of commit c128844 (build inputs of release 1.0) ran
``make signoff`` at 8 threads on this machine, beside the model and ECO
work, so its stage times are not comparable with run f668755-a. Its sign-off
repeats release 1.0:

::

   SIGNOFF PASS dem: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       16 of 16 items passed
   figures: ... setup_slack_ns=0.050269 hold_slack_ns=0.009723 ...

The own checks that it ran before this record was written passed with the
figures of run f668755-a (clock insertion 302.3 ps at SS, skew 51.6, 57.6
and 65.2 ps, macro hold +41.0, +24.9 and +18.6 ps). Its database is the
start of the ECO trial below.

Lock detector on the model
==========================

``model/check_lock.py`` of the patched copy at commit ffdb94b, 40 trials a
row, 3 processes. The README's table of targets comes from this run. Pass
rates with exact timing and carrier, two seeds of 3000 symbols:

==========  =============  ===========  ===============  =============
Es/N0       Correct,       Correct,     Wrong parity,    Wrong parity,
            narrow test    wide test    narrow test      wide test
==========  =============  ===========  ===============  =============
12 dB       0.576          0.729        0.340            0.495
13 dB       0.620          0.762        0.343            0.504
15 dB       0.683          0.807        0.359            0.517
20 dB       0.691          0.832        0.358            0.520
30 dB       0.639          0.818        0.360            0.518
==========  =============  ===========  ===============  =============

The mechanism was chosen on these figures and on shorter runs of 12 to 20
trials. Attempts that did not hold: keeping release 1.0's gates open once
locked (the timing loop at 13 dB then slips within 1,000 to 3,000 symbols,
because the timing detector gives almost no restoring force for a phase 0.1
to 0.2 sample early); running the integrator only while a count is full
(the rate is never learned at 13 dB); narrowing the loop only after it has
settled, by a settle flag or a level of the lock count (more retries at 13
and 15 dB); gating the proportional path by the track count during
acquisition (no change in the late starts); and a shadow that also followed
the loop while the timing loop is held, with which every one of 127 slip
trials restored the drifted phase. The
remaining misses are listed in the check with their cause. The check was
seen to fail: this run ended in FAIL because the listed miss of the wrong
parity at 30 dB no longer occurs, and the list was brought to the run.

Acquisition limits on the model (commit c31f178)
================================================

``model/check_lock.py --rows limits --jobs 14`` of the patched copy at
commit c31f178, 1,000 starts a row (seeds 10000 to 10999), about 50 minutes.
Each start runs 1,600 symbols at 30 dB with a random carrier phase and a
random first parity that PARITY matches, CHANNEL_CONFIG 0 and the retry on.
A start fails when it does not lock before N, retries, or decides a symbol
wrongly from 200 symbols after the first lock of its last segment. The
columns give those three counts and the failed starts, release 1.0 first:

::

   symbol period 250 ppm short                    inside    1.0:    3    3    0    3  1.1:    0    0    1    1
   symbol period 400 ppm long                     inside    1.0:    0    1    0    1  1.1:    0    0    0    0
   carrier +0.0005 cycle a symbol                 inside    1.0:    0   23    8   31  1.1:    0    0    0    0
   carrier -0.0005 cycle a symbol                 inside    1.0:    0   23    2   24  1.1:    0    0    0    0
   start 0.15 sample early                        inside    1.0:    7    7    0    7  1.1:    1    1    0    1
   start 0.35 sample late                         inside    1.0:    0    2    1    3  1.1:    0    0    0    0
   symbol period 400 ppm short                    beyond    1.0:   19   22    0   22  1.1:    0  606  120  726
   start 0.25 sample early                        beyond    1.0:  204  204    0  204  1.1:  114  118    8  126
   PASS

The other rows are in the table of the release 1.1 specification (Datapath
arithmetic, Error figures, as the patch gives it). The limits given there
before were release 1.0's (carrier 0.0008 cycle a symbol, start -0.25 to
+0.35 sample, rate at least 400 ppm) and had not been measured again after
the locked timing loop came to take a quarter of the timing error. On these
starts release 1.1 meets the new limits with at most 1 failed start of 1,000
a row, and release 1.0 meets neither set in this sense. A first measurement
of release 1.1 alone, by a script with the same counting on the same seeds
that was not kept, gave the same figures for every row that the two share.

The check was seen to fail: a copy of it with only the row of a symbol
period 300 ppm short, marked as inside the limits, ended in
``FAIL: limits symbol period 300 ppm short: 26 of 1000 starts failed``.

Bench, coverage and mutants of the patched copy
===============================================

``signoff run signoff/dem_eco.toml --only lock,design,bench``: lock,
design and bench pass (18 of 18, 424.95 Msym/s). The three new runs pass bit
for bit against the model (lock_low_snr 16,900 clk_smp cycles, lock_hold
20,100, lock_slip 31,300). ``--only coverage,mutants``: lines 99.6%
(963 of 967), branches 98.8% (421 of 426), mutants 28 of 30 and 17 of 20,
the same five survivors as release 1.0.

ECO trial on run c128844-a's database
=====================================

``make eco-db`` with the delta of commit ffdb94b, 8 threads, from
``6_final.odb``:

::

   [INFO FLW-0980] bindings: 122 moved pins checked, 0 found on a swapped pin
   [INFO FLW-0992] 1072 cells of dem_lock_delta, 5836 edits written
   [INFO FLW-0974] 138 new flip-flops stitched, chain lengths 932, 935, 934, 935, 932, 1074, 933, 936
   [INFO FLW-0976] 1072 cells placed, at most 25.97 um from their seeds; 1383 fill cells removed, 832 added; 0 other cells moved
   [INFO FLW-0993] before repair slow max: touched -260.9 ps ...; fast min: touched 0.3 ps ...
   [INFO FLW-0993] after repair slow max: touched 35.7 ps, overall 35.7 ps; fast min: touched 8.8 ps, overall 8.3 ps

The edit list removes 54 cells of 1.0 (the old flag and timer logic, the
tie cells of macro 6's spare inputs and the placement buffers left without
loads). The figures after repair are the repair session's own, on
placement parasitics; the margins it aims at are 50 ps of setup at SS and
17 ps of hold at FF, so neither is reached yet. Two faults of the stage
showed: every new register sits on the clock-tree leaf of one 1.0 register
(two leaves for 138 sinks), and so every one joined the same scan chain,
which is 140 flip-flops longer than the others. A first trial without the
input buffers of the delta failed its repair at -937 ps, because the slot
phase fanned out to about 170 new loads from a 1.0 net that the repair may
not buffer.

The routing stage then ran once, with guides on the 1,273 changed nets only
and every other net keeping its wires (8 threads):

::

   [INFO FLW-0999] 73068 unchanged nets keep their wires and lose their guides
   [INFO DRT-0199]   Number of violations = 4632.
   [INFO DRT-0267] cpu time = 02:21:33, elapsed time = 00:18:52, memory = 25828.20 (MB), peak = 27660.75 (MB)
   [ERROR DRT-1231] Pin u_core/u_context_pipeline/loop_line\[402\]$_DFFE_PP_/SE does not have access point
   [WARNING FLW-0995] detailed route stopped (DRT-1231); 0 nets of the cells named lose their wires, and it runs again

The first pass left 4,632 violations, and the router stopped in its second
pass on a pin of a 1.0 cell next to the new logic. The stage's retry freed
no net, so the second attempt stopped the same way (44.7 minutes in all for
the stage). Its lookup of the named cell, whose name holds escaped brackets,
is the first thing to mend.

Not run: the fill and final stages of the ECO, the ECO's sign-off, its own
checks and its hand-off views.

ECO stage, second run (run 8128b8f-eco2)
========================================

The stage as of commit 8128b8f (``make eco-db`` with the delta of commit
ffdb94b's patch, 8 threads) on run c128844-a's database. What changed after
the trial, and why:

- New registers take their clock leaf and chain place after placement, from
  a 1.0 flip-flop within 20 um on the shortest chain, at most six new sinks a
  leaf; one new buffer gives them scan enable, so that the 185-pin scan
  enable net that the trial touched keeps its wires.
- A net is marked before its first change with its pins; only nets whose
  pins differ at the end are routed again.
- Repair runs in rounds, each legalized as the edits were (the trial lost
  17 ps of setup in legalization). Hold repair frees the 1.0 cells, since a
  load on a dont_touch cell cannot move behind a buffer (the trial could not
  mend the scan hop into a new register, 0.3 ps).
- Routing holds every unchanged net as a special net (see the stage's
  description): the trial's 18.9 minutes an iteration fell to about four.
  Three faults were met on the way and are mended in the stage: with the
  1.0 access points in the database the router stopped with a segmentation
  fault while writing its own (dbITerm::setAccessPoint); a second
  detailed_route in one session found the guides of nets that the first call
  had seen held not connected (DRT-0218), so each attempt is a session; and
  the trial's DRT-1231 retry could not read the pin's name, which is now
  taken from the router's output.

::

   [INFO FLW-0992] 1072 cells of dem_lock_delta, 5836 edits written
   [INFO FLW-0978] 81 fill cells where 54 cells were removed
   [INFO FLW-0976] 1072 cells placed, at most 17.67 um from their seeds; 1379 fill cells removed, 913 added; 0 other cells moved
   [INFO FLW-0967] scan enable of the new flip-flops from eco_scan_enable_buffer on net12565
   [INFO FLW-0974] 138 new flip-flops stitched on 36 clock leaves (at most 6 a leaf), chain lengths 932, 935, 934, 941, 954, 982, 983, 950
   [INFO FLW-0968] 1369 nets changed by the edits, the placement and the scan stitch
   [INFO FLW-0993] before repair slow max: touched -348.1 ps, overall -348.1 ps; fast min: touched 13.2 ps, overall 8.3 ps;
   [INFO FLW-0993] after repair round 1 slow max: touched 46.4 ps, overall 46.4 ps; fast min: touched 17.0 ps, overall 8.3 ps;
   [INFO FLW-0993] after repair round 3 slow max: touched 50.6 ps, overall 50.6 ps; fast min: touched 17.0 ps, overall 8.3 ps;

A new register sits a median 5.1 um from the 1.0 flip-flop it follows, at
most 19.5 um. The chains that pass near the change took its registers: the
longest is now 983 flip-flops against 936 in 1.0 (5% more shift cycles),
and 1.0's balance rule (one eighth of each domain a chain) no longer holds.
The repair added 20 slew buffers, 5 setup buffers and 41 hold buffers and
resized 25 new cells, all legalized with 0 other cells moved; no 1.0 cell
was resized. The repair session's figures are its own, on placement
parasitics; the overall hold figure (8.3 ps) is a 1.0 path that the change
does not touch.

Routing of the second run held every unchanged net. The first attempt routed
the 1,435 changed nets; the second, in a new session, the 272 nets that its
violations named; the third, with the stage's window rule (the named nets and
the small nets of every cell within 2 um of a violation), 946 nets. The rule
was added to the script after the second attempt had shown that the named
nets alone, among held neighbours, do not converge:

::

   attempt 0: 2373. 965. 917. 422. 366. 291. 263. 245. 227.   (violations after each iteration)
   attempt 1: 1146. 449. 316. 168. 119. 113. 88. 81. 81.
   attempt 2: 979. 310. 269. 23. 8. 1. 1. 0.
   [INFO FLW-0996] detailed route 61.7 min in 3 attempts; 1868 of 74408 nets rerouted (1435 changed, 608 more named by violations, pins without access or diodes, 0 others); 0 violations left

The detailed router ran 61.7 minutes at 8 threads in all (47.0 for the first
two attempts, 14.7 for the third; peak 12.4 GB against 27.7 GB in the
trial), and 1,868 of 74,408 nets (2.5%) have new wires; every other net keeps
its 1.0 wires exactly. No antenna violation was found, so no diode was added.
The time is no better than the 58 minutes of the 1.0 hold ECO, which rerouted
every net: the first attempt's eight iterations (about 27 minutes with pin
access) and a session for each attempt dominate it. A release run with the
window rule from the second attempt on skips the second attempt of this run.

Fill and final stages then ran, and ``make eco-db-report`` timed both
databases from their extracted parasitics (the flow's final report, one
extraction for the corners):

::

   [INFO FLW-0950] final slow max wns -17.5 ps, tns -28.5 ps
   base setup wns overall (ps)             50.3
   base hold wns overall (ps)              4.6
   eco setup wns touched (ps)              -17.5
   eco setup violations touched (ps)       4
   eco hold wns overall (ps)               5.1
   eco hold wns touched (ps)               13.6
   cells added (logic) 1139, (fill) 1001; removed (logic) 54, (fill) 1420; moved 0; resized 0
   nets rerouted (new nets included)       1934

Setup failed on four paths, all from the new timing shadow register
eco__1785_ through the 29-bit shadow adder (twelve MAJ stages) into macro
4's write data (bits 24 to 28), by up to 17.5 ps. The repair session had
estimated +50.6 ps on the same endpoints with placement parasitics, so the
routed wires cost about 68 ps there; the router detours around held wires
in the congested patch where the new logic sits. Ten of the cells on the
worst path were LVT.

The stage then got a threshold swap step on the routed database (commit
after fd81093): one session extracts as the final report does and swaps new
cells on paths short of 25 ps at SS to the SLVT master of the same
footprint; another applies the swaps without extraction. Fill, final report
and the report then ran again on its result:

::

   [INFO FLW-0957] before: setup -17.5 ps at SS, hold 5.1 ps at FF
   [INFO FLW-0956] round 1: 6 paths under 25 ps (0 with no new cell left to swap), 27 cells swapped; setup 37.7 ps
   [INFO FLW-0950] final slow max wns 0.0 ps, tns 0.0 ps
   eco setup wns overall (ps)              37.7
   eco hold wns overall (ps)               5.1
   eco hold wns touched (ps)               13.6

The hold figure overall is that of a 1.0 path (4.6 ps on the 1.0 database
in the same analysis); the changed paths have 13.6 ps.


Sign-off and own checks of the second run's database
====================================================

``signoff run signoff/dem_eco.toml -j 6`` on that database (8128b8f-eco2
with the threshold swaps; the [frozen] table and goals generated from its
report, commit c932692). What had finished when this was written:

::

   PASS  placement, size, structure, design, grid, parasitics, electrical, crossings, corners,
         bench, power, exceptions, constrained, clocks, sdc, ir, coverage
   PASS  slack        36 of 36 items passed
   FAIL  frozen       9 of 10 items passed
         fail listed: 1 frozen.except names that match no change: FILLER_*
         note: clock_tree: frozen.except allows 138 changes
         note: placement: frozen.except allows 54 changes
   FAIL  lvs          6 of 7 items passed
         fail shorts: 74 shorts: the inside of eco__1856_ to u_core/u_loop_filters/_1013_, clknet_leaf_139_clk_core_regs
         to eco__0975_ to eco_scan_enable to g_traceback[0].u_traceback/_0058_, the inside of eco__1759_ to
         u_core/timing_error[3], ... and 69 more
   FAIL  rtl          4 of 6 items passed
         fail registers: 29 of 7491 registers' next states differ from the RTL: u_core.u_error_detectors.new_lock_timer[0], ...
         fail macros: 51 of 1814 macro inputs differ from the RTL: u_core.u_context_ram.g_bank[6].u_macro/wdata_in[24], ...
         note: 133 registers of the RTL have no partner: u_core.detector_new_track_count[5], ...
         note: 156 registers of the final netlist have no partner: eco__1763_, eco__1764_, ...

Diagnosis and what followed:

- frozen: the placement check does not count fill as a change, so the
  ``FILLER_*`` entry matched nothing; ``eco/goals.py`` no longer writes it.
- lvs: net _1013_ keeps its 1.0 M2 wire across the new scan flip-flop
  eco__1856_, whose layout has M2 and V1 obstructions. The router checks a
  held wire only against the nets it routes, so it reported none of these.
  The routing stage now also routes, in its first attempt, every unchanged
  net with a wire shape or via on a layer where a new cell has shapes above
  M1, inside that cell's outline: 404 nets on this database, among them
  _1013_, timing_error[3], clknet_leaf_139_clk_core_regs and
  g_traceback[0].u_traceback/_0058_ of the shorts named. Not yet run.
- rtl: the new registers carry the delta's names (eco__1763_ and on), and
  the check pairs none of them with the patched RTL's registers, so the 1.0
  registers and macro inputs that they feed differ. The ECO must give each
  new register a name that the RTL's register can be paired with. Open.

Later results of the same sign-off run:

::

   FAIL  equiv        4 of 6 items passed
         fail registers: 28 of 7490 registers' next states differ from the synthesised netlist: u_core.u_error_detectors.new_lock_timer[0], ...
         note: 132 registers of the synthesised netlist have no partner: u_core.u_context_pipeline.detector_track_count[0], ...
   FAIL  routing      4 of 12 items passed
         fail rules/Short/M2: 251 ...: clknet_leaf_102_clk_core_regs and eco_net_7 at 206.424 55.665 um,
         clknet_leaf_139_clk_core_regs and eco_scan_enable at 273.987 64.755 um, ...
         fail rules/Corner_Spacing/M3: 205 ...; Corner_Spacing/M2: 77; Lef58EolKeepOut/M2: 78; ...
         fail shorts: 110 shorts: eco_net_6 to u_core/u_context_pipeline/_01303_ on M2 at 183.681 62.685 um, ...
   PASS  macros       19 of 19 items passed
   FAIL  gatesim      16 of 24 items passed
         fail final/test=lock_loss,cases=lock_loss: ... channel 2 byte 102: expected byte 102 {gap 0, 0x25}, got {gap 0, 0x24}
         ... status at the end: read LOCKED (0x018): expected 0x0000000f, got 0x00000003
         ... read RETRIES (0x01c): expected 0x00000004, got 0x0000000c
         (and enable_odd, disable, overrun and the four reset runs, each on channels 2 and 3)

   FAIL  drc          3 of 5 items passed
         fail rule/M2.S.6: 22 of 'Min. corner-to-corner spacing between two M2 : 20nm' ...; stock blocks have none
         fail rule/M3.S.6: 65 of 'Min. corner-to-corner spacing between two M3 : 20nm' ...
   PASS  mutants      2 of 2 items passed
   FAIL  goals        5 of 6 items passed
         fail nets_rerouted: 1997 (at most 1934)
   ERROR record       runs/signoff.csv has no row for dem_eco
   SIGNOFF FAIL dem_eco (not signed off): 21 passed; failed: gatesim, equiv, rtl, frozen, routing, drc, lvs, goals, record
   figures: ... cell_area_um2=9604.5 ... setup_slack_ns=0.03771 hold_slack_ns=0.009721 ...

- equiv fails as rtl does: the new registers pair with none of the
  synthesised netlist's.
- drc: corner-to-corner spacing on M2 and M3 inside the changed area, which
  the router, with the 1.0 wires held, did not keep; the same cause as the
  routing check's errors.
- goals: the sign-off counts 1,997 nets rerouted where the stage's own DEF
  comparison counted 1,934; the bound must come from the same count.
- routing: the layout check of the routed database finds shorts and
  spacing errors between new wires and 1.0 wires that the router, with the
  1.0 wires held, reported none of. Some run through new scan flip-flops
  (the cause mended above); others, such as eco_net_6 against the held net
  _01303_, are between two wires, and their cause is not found yet. The
  stage needs a check of its own routed result before it writes the
  database, and the held shapes need to be compared with the wires' own.
- gatesim: the final netlist does not behave as the patched RTL. Channels
  2 and 3 take a wrong bit early in lock_loss, then lose lock and retry 12
  times against 4; the other runs fail the same way. The bench passes on
  the patched RTL, so the edited netlist differs from it in function: the
  delta, its bindings or the edits are wrong somewhere. This is the first
  simulation of the edited netlist; it was not localised in this session.

Own checks (``make own-checks OWN=build/own_eco OWN_ODB=...``): scan shift
(8 chains shift 7,611 flip-flops as stitched, lengths 932 to 983), four-state
reset, clock insertion (SS clk_core 302.3 ps), skew (52.7, 58.5 and 65.9 ps
at SS, TT and FF), macro hold (+41.7, +25.4, +19.1 ps) and setup, hold
buffers, utilization (55.7% in the final database) pass. The SLVT share
passes (1.2% of cells) but its origin item failed: no 1_synth.odb beside the
ECO's database; the ECO stage now copies the 1.0 one there.


The functional difference, localised
====================================

The bench of the patched copy was compiled with Verilator twice on this
machine, once on the patched RTL and once on the ECO database's netlist
(written without fill, cells from the kit's typical Liberty, the own checks'
models), with each macro model printing its writes. Run lock_loss with seed
1: the writes of macros 0 to 6 agree until macro 6, word 2c + 1 of channel
3, where bits [30:24] (the track count) read 6 in the RTL and 3 in the
netlist, then 1 against 0 and 4 against 3. The netlist's track count thus
always started from 0, as in a context just built.

Two probes gave the cause. The build flags of the record stages
(``build_at``) switch in cycles 16-17, 18-19, 20-21 and so on of a slot, and
the synthesis of release 1.0 names each stage's flip-flop by the even cycle
of its declared index: ``build_at[16]`` is the flag of cycles 16 and 17, not
of cycle 21. The bindings had taken ``build_at[16]`` and ``build_at[18]`` as
the flags of cycles 21 and 22 (the two reads of macro 6's book word), so the
new logic zeroed the track count and the timing shadow by the build flag of
the slot two slots later, another channel's. The flags of cycles 21 and 22
are ``build_at[20]`` and ``build_at[22]``.

With only those two buffer inputs moved in the netlist text, the same bench
passed all 14 runs with three seeds each (``+verilator+rand+reset+2``),
where the unedited netlist had failed eight of twelve at sign-off. The
bindings now name ``build_at[20]`` and ``build_at[22]``, and the stage runs
again from its edit list.

New registers' names
====================

The delta's synthesis now keeps its registers' names (``splitnets`` and
``rename -wire`` before mapping), and the bindings give each register of
the delta the name of its register in the patched RTL (``track_held`` is
``u_core/u_error_detectors/track_held``, ``integral_shift`` is
``u_core/u_context_pipeline/integral_line``, and so on for 13 registers). The
edit list writes the final name of each of the 138 new flip-flops beside it;
the stages know them by the prefix, and the fill stage gives them their RTL
names once the database is routed. The edit list fails on a delta register
with no name in the bindings and on a name that matches no register; each
was seen to fail once (a bindings file without ``shadow_low``, one with the
name ``integral_shft``, and one with a ``lock_spare`` that the delta lacks:
FLW-0990 in all three).

ECO stage, third run: the unchanged nets kept regular
=====================================================

The stage ran again from its edit list with both changes above (the
bindings' build flags and the register names), 8 threads, on run c128844-a's
database. Edit, placement, scan and repair:

::

   [INFO FLW-0992] 1060 cells of dem_lock_delta, 5758 edits written ..., 138 registers named
   [INFO FLW-0974] 138 new flip-flops stitched on 32 clock leaves (at most 6 a leaf), chain lengths 932, 935, 934, 944, 959, 981, 980, 946
   [INFO FLW-0968] 1346 nets changed by the edits, the placement and the scan stitch
   [INFO FLW-0993] before repair slow max: touched -388.9 ps, overall -388.9 ps; fast min: touched 12.8 ps, overall 8.3 ps;
   [INFO FLW-0993] after repair round 2 slow max: touched 50.6 ps, overall 50.6 ps; fast min: touched 17.0 ps, overall 8.3 ps;

Before routing, the netlist of the placed database (scan stitched, no
repair yet) was simulated with the bench of the patched copy as above: all
14 runs pass with two seeds each.

The routing stage first ran with every unchanged net kept as a regular net
with its wires and no guides (no access point removed), so that the router
would check the new wires against them with every rule. The first attempt
took 1,754 nets (1,346 changed and 349 unchanged nets with wires over new
cells' shapes above M1, and their nets):

::

   [INFO FLW-0999] attempt 0: 1754 nets to route; 72635 others keep their wires and lose their guides
   pin access and track assignment                       13.3 min
   iteration 0: 5176 violations                          41.5 min   peak 24.4 GB
   iteration 1:  851 violations                          38.9 min   peak 24.7 GB

Each iteration of the detailed router took as long as in a full route, since
it still visits the whole die. In the third iteration the router stopped on
a pin without an access point (DRT-1231 on
``u_core/u_context_pipeline/loop_line[402]$_DFFE_PP_/SE``, as in the stage's
trial), and the second attempt (1,829 nets) was stopped by hand during its
pin access: at that pace the stage would not have finished in this
session. The stage keeps the mode as an option (``ECO_ROUTE_HELD=0``); held
routing is the default again.

The signoff errors of run 8128b8f-eco2 that had looked unexplained were read
again on its database. At the short of ``eco_net_6`` against
``u_core/u_context_pipeline/_01303_`` (183.681, 62.685 um) the held net's
via23 stands on the M2 scan enable pin of a new scan flip-flop that
``eco_net_6`` feeds; at ``clknet_leaf_139_clk_core_regs`` against
``eco_scan_enable`` (273.987, 64.755 um) the held clock wire on M2 crosses
the scan enable pin of another. Both are held wires over new cells' shapes
above M1, the cause mended before this run, and not a fault of the held
shapes.

ECO stage, third run: held routing (run 57395ad-eco3)
=====================================================

The routing stage then ran held, on a copy of the third run's build (the
same edit list, placement and repairs), 8 threads, with the rest of the
machine mostly idle after its first attempt. Every attempt runs the
router's pin access again for the whole design, since the held nets' access
points are removed:

::

   attempt 0: 1754 nets   2769. 805. 785. 203. 133. 108. 87. 67. 67.   30.8 min
   attempt 1: 4141 nets   2500. 660. 532. 131. 48. 28. 27. 21. 16.    29.1 min
   attempt 2:  721 nets    904. 381. 377. 120. 63. 28. 19. 17. 17.    14.6 min
   attempt 3:  385 nets    940. 512. 446. 328. 223. 190. 117. 108.    stopped
   (violations after each iteration; minutes of the iterations, each attempt's pin access
   of 8.5 to 8.7 minutes aside; 101.0 minutes of detailed routing in all)

With the window rule in force from the first attempt, each attempt routed
the small nets of every cell within 2 um of each violation from scratch and
so made hundreds of new violations; the last 16 or 17 sat in one crowded
patch of the loop filters near (212, 67.5) um, where 25 new cells stand
among the 1.0 cells. The fourth attempt was going the wrong way, so it was
stopped, and ``make eco-route-finish ECO_ROUTE_ATTEMPT=3`` took the third
attempt's database as the stage's result:

::

   [INFO FLW-0996] detailed route 101.0 min in 3 attempts; 3547 of 74389 nets rerouted (1405 changed, 3526 more named by violations, pins without access or diodes, 0 others); 17 violations left

(The figure printed "4 attempts" on this run; the finish step no longer
counts itself.) The 17 violations left are 4 shorts, 11 end-of-line and 2
spacing errors, all in that patch.

Vt swaps, fill and final report of run 57395ad-eco3:

::

   [INFO FLW-0957] before: setup 11.7 ps at SS, hold 3.0 ps at FF
   [INFO FLW-0956] round 1: 3 paths under 25 ps (0 with no new cell left to swap), 18 cells swapped; setup 38.2 ps
   [INFO FLW-0942] 138 new registers named as in the changed RTL
   [INFO FLW-0950] final fast min wns -0.6 ps, tns -0.6 ps
   eco setup wns overall 50.3, touched 69.7; eco hold wns overall -0.6, touched -0.6 (1 path)
   cells added (logic) 1120, (fill) 1020; removed (logic) 54, (fill) 1391; moved 0; resized 0
   nets rerouted (new nets included) 3873

The hold miss is the scan hop from the new register
``u_core/u_error_detectors/new_track_count[6]`` into the 1.0 flip-flop
``g_traceback[0].u_traceback/trace_state[3]``, which the repair had left at
17.0 ps on placement parasitics; four other new hops stand at 2.2 to 5.4 ps
after routing. The stage repairs hold only before routing.

Sign-off of run 57395ad-eco3
----------------------------

``signoff run signoff/dem_eco.toml -j 10`` on that database, with the
[frozen] table and goals generated from its report (commit ad1729b), 24
minutes:

::

   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  bench, coverage, mutants, crossings, clocks, constrained, exceptions, sdc, corners,
         design, macros, placement, size, grid, structure, lock
   FAIL  parasitics   381 of 74287 loaded nets have no or partial parasitics: clknet_leaf_138_clk_core_regs, ...
   ERROR power, ir    the parasitics do not fit the layout (instance u_core/u_error_detectors/new_track_count\[3\]$_DFF_P_:CLK not found)
   FAIL  slack        hold/func/FF and hold/shift/FF: -0.000616 ns, new_track_count[6] to g_traceback[0].u_traceback/trace_state[3]/SI
   FAIL  electrical   slew/func/FF, slew/shift/FF: 19 pins over; worst u_registers/_4553_/A 0.329 ns (at most 0.32)
   FAIL  frozen       1 frozen.except names that match no change: eco_*
   FAIL  lvs          3 shorts: eco_net_35 to u_core/u_loop_filters/_0001_ to u_core/u_loop_filters/net9920, eco__0437_ to u_core/u_loop_filters/_1092_, eco__0087_ to eco__0088_
   FAIL  routing      Corner_Spacing M2 95, M3 289, M4 2; Lef58EolKeepOut M2 6, M4 3; Lef58SpacingEndOfLine M2 2; Metal_Spacing M3 1; CutSpacingTable V3 1; ...
   FAIL  drc          M2.S.6 32, M3.S.6 97 (corner-to-corner spacing)
   FAIL  goals        nets_rerouted: 4015 (at most 3927)
   ERROR record       runs/signoff.csv has no row for dem_eco
   SIGNOFF FAIL dem_eco (not signed off): 19 passed
   figures: setup_slack_ns=0.050269 hold_slack_ns=-0.000616 cell_area_um2=9602.7

The change is now right in function: the final netlist is proved equal to
the patched RTL and to its synthesis, register by register, and passes the
bench at gate level. What failed, and what was done:

- parasitics, power, ir: the new registers' names held bare brackets
  (``track_held[0]$_DFFE_PN_``), where the flow's registers have them escaped
  in the database; the extraction then read the index as a bus bit. With the
  names escaped (the edit list now writes them so) the same database passes
  the parasitics check, 3 of 3 (``signoff run`` of a copy of the
  configuration on the renamed database, ``--only parasitics``).
- frozen: with the registers renamed, ``eco_*`` matches no change of a kept
  kind (added cells that are no clock-tree sinks are no change there); the
  generator now lists the registers by their RTL names with a wildcard for
  the bit and leaves ``eco_*`` out.
- slack and electrical: the scan hop above misses hold by 0.6 ps at FF, and
  19 pins of the probe register's read mux miss the 320 ps slew limit by up
  to 9 ps at FF, on nets that the new logic drives; both arise after
  routing, and the stage has no repair after routing yet. Open.
- lvs, routing, drc: the three shorts are the crowded patch's violations
  that the router left. The corner-to-corner spacing errors (384 at the
  routing check, 129 in the windows that the deck ran) lie between a wire
  that the stage routed and a held one, also between two 1.0 nets of which
  the window rule rerouted one: the router does not check corner spacing
  against held wires. Open: the held routing needs a check or a rule for
  it, or the unchanged nets kept regular (ten times the time).
- goals: sign-off counts 4,015 nets rerouted against the stage's 3,873 with
  the 54 removed nets; the difference of 88 is not explained. Open.

Timing excerpts
---------------

``runs/timing_excerpts_1_0.rst`` holds the worst paths of release 1.0's
database (run c128844-a; setup at SS, hold at FF, three a group), marking
the paths through the 1,405 nets that the third run's edits, placement,
scan stitch and repairs changed (214 of them exist in 1.0). The excerpt of
the ECO database waits for a run whose new registers carry escaped names:
on run 57395ad-eco3 the flow's own parasitics missed the nets of the 138
new registers, so its figures on the changed paths would mislead.

Own checks of run 57395ad-eco3 (``make own-checks`` on its database, the
flow's SPEF, which lacks the new registers' nets as above): scan shift
(8 chains shift 7,611 flip-flops as stitched, lengths 932 to 981),
four-state reset, clock insertion (SS clk_core 302.5 ps), skew (54.0, 59.5
and 66.7 ps at SS, TT and FF), macro hold (+39.1, +23.1 and +17.0 ps) and
setup (+85.0 ps), hold buffers (3.50% of cell area) and utilization (55.7%)
pass. The SLVT share passes (1.2% of cells); its origin item failed again,
since it looks for the stage databases beside the checked one and the ECO
database has none: the check now takes them from ``OWN_STAGES`` (the 1.0
results for the ECO database, as ``make signoff`` gives it), and so passed
on the same database; its 35 SLVT cells that were SLVT in no 1.0 stage
database, the ECO's 18 threshold swaps among them, count with the final
stage.

A trial of hold swaps in the threshold step (new LVT cells on changed hold
paths short of 5 ps at FF to RVT of the same footprint, run on a scratch copy
of run 57395ad-eco3's routed database) found the step's own analysis at
+3.0 ps of hold at FF, where the final report and sign-off read -0.6 ps on
the same wires, and no candidate to swap; it is not kept. Why the step's
analysis and the final report differ by 3.6 ps of hold is not yet known.

The hold miss at sign-off, read from its report: the new register
``new_track_count[6]`` sits on clock leaf 138 and now drives the scan input
of ``g_traceback[0].u_traceback/trace_state[3]`` directly, whose leaf (106)
takes the clock 32 ps later; the 1.0 flip-flop that the new register follows
had fed that input through the hop's hold buffers, which now stand before
the new register. The stitch puts a new register after a 1.0 flip-flop of
its own leaf, but its successor in the chain may be on another leaf.
