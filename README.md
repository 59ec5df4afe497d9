# Dansville-DEM

Dansville-DEM is one slice of the multi-h CPM detector of a telemetry ground
receiver. It demodulates 16 channels of ARTM Tier II CPM (quaternary, 3RC,
h = 4/16 and 5/16 in alternation) from two-sample-per-symbol baseband and
hands the decided bytes to the frame synchronizer. The block is one flat level,
`dem`, on ASAP7 at 850 MHz, with 20 SRAM macros, built with
OpenROAD-flow-scripts and the project's own floorplan, power grid, scan and
clock hooks.

Release 1.0 is commit f668755. Its figures come from run f668755-a
(`runs/release_f668755.rst`): one `make signoff SIGNOFF_FLAGS=--record` of
that commit from a fresh clone with an empty build folder, at 8 threads. On
its database the design is **signed off**: `signoff run signoff/dem.toml`
gave SIGNOFF PASS (28 checks passed, the rest not applicable) and wrote
`runs/signoff.csv`, and `signoff run signoff/dem.toml --release` gave
SIGNOFF PASS (29 checks passed). Every project check passes, `make handoff`
wrote and read back every view, and `signoff/pending` is empty. The run
repeated run dcae1fe-b figure for figure (`runs/release_dcae1fe.rst` has the
closure changes that led to it). The RTL is frozen from commit 82827f5, with
the two changes listed in `doc/plan.rst`, section RTL freeze.

![Routed layout, run f668755-a](runs/final_layout.png)

Release 1.1, the lock detector change, is in progress and **not signed off**.
It is made as an ECO on the release 1.0 routed database: the change to the
RTL, model, cases, bench and specification is the patch
`eco/lock_detector.patch`, which `make eco-copy` applies to a copy in
`build/eco/copy`, and the gate-level change is the module of new logic in
`eco/delta`, whose ports are bound to registers, macro pins and module-port
loads of the 1.0 database and which the ECO stage (`eco/db`,
`scripts/eco_db.mk`) adds under new names. The section Release 1.1 below
gives what is measured and what is open.

## Targets and results

Figures come from run f668755-a (sign-off and the own checks, commit f668755)
unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload | at least 420 Msym/s | 424.95 Msym/s | bench run workload |
| clk_core 850 MHz, setup at SS with 5% OCV and 35 ps | slack >= 0 | +50.3 ps (func) | f668755-a |
| Hold at SS, TT and FF, 10 ps uncertainty | slack >= 0 | +40.0, +22.7, +9.7 ps (worst of func and shift) | f668755-a |
| Clock skew, clk_core and clk_smp with the macro clock pins | 80 ps | 51.6, 57.6, 65.2 ps at SS, TT, FF | f668755-a, own check |
| Clock insertion delay, latest sink | at most 350 ps | 302.3 ps (clk_core, SS), 286.1 ps (clk_smp, SS) | f668755-a, own check |
| Macro inputs | hold met at SS, TT, FF; setup at SS | hold +41.0, +24.9, +18.6 ps; setup +376.7 ps | f668755-a, own check |
| Macro clock lead (goal for each branch) | 20 ps at FF to 40 ps at SS | met by 47 of 62 pin and corner cases, worst 25.9 ps short at FF | f668755-a, own check |
| Hold buffers | under 10% of cell area at each corner | 3.55% (4,675 buffers, 340.8 um2; 279.4 um2 of it scan) | f668755-a, own check |
| SLVT cells | at most 25% | 1.2% (856 of 72,668, 673 of them in the clock tree) | f668755-a, own check |
| Starting utilization | 53% | 53.0% at placement, 55.2% final | f668755-a, own check |
| Die area (outline at 53%) | at most 28,022 um2 | 28,021.6 um2 (die 332.64 x 84.24 um) | f668755-a |
| Static IR drop | 2% per rail | 1.04% (7.3 mV) VDD, 0.96% (6.7 mV) VSS | f668755-a |
| Slew, capacitance, fanout | Liberty's limits | no pin over | f668755-a |
| DRC, LVS, routing | no marker | 0 router violations, DRC 0 beyond the stock markers, LVS passed | f668755-a |
| RTL against the final netlist | every register proved | 7,475 of 7,475 registers and 1,814 macro inputs proved | f668755-a |
| Four-state reset simulation | no unknown control output | none in 426 samples | f668755-a, own check |
| Scan shift | every chain | 8 chains, 7,473 flip-flops | f668755-a, own check |
| Placed cells | about 50,000 (plan) | 72,668 (66,047 synthesized) | f668755-a |
| Line and branch coverage | 90% | 99.6% and 98.8% | f668755-a |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% and 85.0% | f668755-a |
| Power (workload, TT) | not bounded | 126.3 mW, 94.2 mW of it in the macros | f668755-a |

## Release 1.1

The lock detector of release 1.0 let a correctly deciding channel lose lock
below about 13 dB Es/N0, which stopped its timing loop, and a correct start
at 15 dB could be flipped by the retry before it locked. In release 1.1 a
second, slower track count on a wider phase test decides LOCKED, a locked
channel keeps its timing loop with a quarter of the timing error and a
smaller integral gain, the retry timer runs only while the track count is
low, and a retry takes its timing phase from a timing shadow that keeps the
phase of the last time the lock count fell (specification, sections Lock
detector, Timing shadow and Loop filters of the datapath description). The
new state uses the 36 spare bits of macro 6 that are written in slot cycles
26 and 27.

The model check `model/check_lock.py` of the patched copy measures every row
of the targets on stated seeds, release 1.0 beside release 1.1 (40 trials a
row; run on commit ffdb94b's copy, `runs/release_1_1_progress.rst`):

| Row | Target | 1.0 | 1.1 |
|---|---|---|---|
| 13 dB, 40 exact starts | lock before N = 768, no retry, LOCKED >= 95% after first lock, SER <= 1.5 x reference | 10 late, 40 retried | all lock (median 108, 95% 183 symbols), none retried, LOCKED 100%; SER 2.75e-3 against 1.76e-3 (1.56 x): **missed** |
| 13 dB, 40 random starts | the same | 15 late, 40 retried | 4 late, 7 retried, SER 4.35e-3 against 1.96e-3: **missed** |
| 15 dB, 40 exact starts | the same | 15 retried, SER 5.1e-4 against 9.8e-5 | none late or retried, LOCKED 100%, SER 1.06e-4 against 9.6e-5: met |
| 15 dB, 40 random starts | the same | 4 late, 23 retried | 1 late, 3 retried, SER 5.0e-4 against 9.3e-5: **missed** |
| 12 dB, the same starts | goal | 23 and 33 late | 0 and 6 late, 3 and 19 retried: goal missed |
| 20 and 30 dB, 40 random starts | no error after first lock, acquisition no slower than 1.0 | median 157, 95% 326 at 20 dB | median 94, 95% 171 at 20 dB and 87, 144 at 30 dB; 38 errors in 3 starts at 20 dB: **missed** |
| slip while locked, 30 dB, with and without a 160-symbol fade | relock on the right parity within 1.0's 1167 symbols | 4 and 33 of 40 never relock | all relock, largest 733 with the fade, 1508 without: **missed** without the fade |
| slip, 15 dB | the same | 18 and 36 never relock | all relock, largest 809 and 1025: met |
| slip, 12 dB | the same | 38 and 40 never relock | 2 and 4 never relock: **missed** |
| wrong parity at start, 30 and 15 dB | lock on the right parity within 1.0's 1448 symbols | 3 and 16 never lock | all lock at 30 dB (largest 1265); 4 never lock at 15 dB: **missed** at 15 dB |
| signal removed, noise only | LOCKED clears within N, never sets on noise | clears within 31 and 54 | clears within 78 and 48, never sets: met |
| acquisition at 30 dB, one offset at a time, 1,000 starts a row (commit c31f178's copy) | inside the acquisition limits, at most one failed start in 200 | up to 31 failed (carrier 0.0005) | at most 1 failed: met |

Each miss is listed in the check with its cause, mostly the timing
detector's lack of restoring force for a timing phase 0.1 to 0.2 sample
early at low SNR. The exact-timing reference makes 1.8e-3 errors at 13 dB and
9.6e-5 at 15 dB; release 1.0's "no error in 5,400 symbols at 15 dB" does not
hold over 40 starts (5.1e-4). On the patched copy every one of the twelve
bench runs passes, and the three new runs (lock_low_snr, lock_hold,
lock_slip, in `[[extra_bench]]` of `signoff/dem_eco.toml`) pass bit for bit;
coverage is 99.6% of lines and 98.8% of branches, and 28 of 30 and 17 of 20
mutants are caught (`runs/mutants.rst`).

Open: the ECO stage's third run (57395ad-eco3 on run c128844-a's database,
`runs/release_1_1_progress.rst`) is right in function but not clean in
layout. The second run's netlist had failed the bench on channels 2 and 3:
the new logic took the build flags of the record stage two slots later
(`build_at[16]` and `[18]` are the flags of cycles 16 and 18, not of 21 and
22), found by simulating the patched RTL and the edited netlist side by side
and comparing the macro writes. With the flags mended and the 138 new
registers named as in the patched RTL, sign-off on the third run's database
passes equiv and rtl (6 of 6 each: the netlist proved equal register by
register) and gatesim (24 of 24), with bench, coverage, mutants, crossings,
clocks and setup (+50.3 ps at SS). It fails: parasitics, power and ir (the
new registers' names held bare brackets, which the extraction read as bus
bits; mended in the edit list and checked on that database), frozen (a stale
`eco_*` entry; mended), hold by 0.6 ps at FF on one new scan hop and slew by
9 ps on 19 pins that new logic drives (the stage has no repair after
routing yet), routing, drc and lvs (corner-to-corner spacing between wires
that the stage routed and held ones, which the router does not check, 384
at the routing check, and 3 shorts in one crowded patch that three routing
attempts left), and nets_rerouted (4,015 counted against the stage's 3,927).
Its routing holds the unchanged nets as special nets: 101 minutes of
detailed routing at 8 threads in three attempts, with new wires on 3,547 of
74,389 nets; kept as regular nets, each iteration took 40 minutes and the
router stopped on a pin without an access point in the third (run stopped). Verdict of that run: SIGNOFF FAIL dem_eco, 19 passed. The clean
`make signoff` of both releases has not run. There is no tag v1.1.

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS counts. It also uses OpenROAD-flow-scripts with the
ASAP7 platform (`$FLOW_HOME`), OpenROAD and OpenSTA, Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout, GNU make, bc and Python 3 with NumPy.
`.ci/run` installs what is missing from the package registries and stops when
a tool that no registry serves is absent.

## Use

The test command is

    make ci

It checks the reference model (`model/check_model.py`, `model/check_byte_order.py`),
regenerates the bench's cases and requires them unchanged, runs
`signoff run signoff/dem.toml --only lock,design,bench,coverage,mutants`,
builds the release 1.1 copy (`make eco-copy`: the patch in `eco/` applied to
the committed sources, its cases regenerated and required unchanged, and its
model checks, `model/check_lock.py` as a smoke run of 2 trials a row that judges
nothing, since its targets are judged at 40), runs
`signoff run signoff/dem_eco.toml --only lock,design,bench` on it, takes the
flow through global placement with its failure checks, runs
`signoff run --early` on that database and holds it to the floorplan and scan
targets with `scripts/check_floorplan.tcl`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make signoff` (rebuilds the level from a clean
checkout, runs the whole sign-off and the project's own checks, and writes
the hand-off views into `build/handoff_1.0`; then `make signoff-eco` builds
the release 1.1 copy, applies the ECO, signs off `dem_eco` and writes its
views), `make own-checks`, `make handoff` and `make clean`.
`build/` holds every result. A stage is removed and rebuilt when the content
of its inputs changes, whatever the file dates say. The flow runs at 8
threads (`NUM_CORES` in the Makefile), so that a rebuild repeats exactly.

## Hand-off

`make handoff` (`scripts/handoff.mk`) writes these views of the final
database into `build/handoff/`, each timing view in a session with one corner
loaded, and reads each back with a second tool. None of them is committed.

| File | Content |
|---|---|
| `dem.odb`, `dem.gds` | routed database and layout |
| `dem.lef` | abstract: pins on their layers, the M9 supply straps, obstructions |
| `dem.v` | netlist |
| `dem_ss.spef`, `dem_tt.spef`, `dem_ff.spef` | parasitics at each corner |
| `dem_func.sdc`, `dem_shift.sdc` | stand-alone mode constraints, written with the port budgets resolved |
| `dem_ss.lib`, `dem_tt.lib`, `dem_ff.lib` and `*_early.lib` | timing abstract, late and early, with input transitions from the specification's driver and no driving cell |
| `hold_buffers.rpt` | hold-buffer area by cause, with the worst slack and the buffers each corner needs |
| `layout_check.rpt`, `timing_check.rpt` | read-back: LEF, GDS and database pins in KLayout; port budgets through the abstract against flat timing in OpenSTA |

`doc/integration.rst` gives the pin map, supply straps, clock insertion,
port budgets, resets, scan chains and the use of the abstract for the chip
team.

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | the specification (`plan.rst`, with `datapath.rst`), the interface (`interface.rst`) and the design review (`design_review.rst`) |
| `rtl/` | the SystemVerilog RTL, one module per file, and behavioural models of the macros in `rtl/macros/` |
| `model/` | the bit-accurate Python reference model and the case generator |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases |
| `constraints/` | `dem.sdc`, one file for the `func` and `shift` modes and the flow, chosen by `DEM_MODE` |
| `flow/`, `Makefile` | ORFS configuration and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |
| `eco/` | release 1.1: the patch to the RTL, model, cases, bench and specification (`lock_detector.patch`), the copy's targets (`copy.mk`), the change as new logic bound to the 1.0 database (`delta/`) and the ECO stage on the routed database (`db/`) |

## Project checks

`make own-checks` runs the project's own scripts on the final database, each
of which prints PASS or FAIL with its figure and was seen to fail on a damaged
copy (`tests/faults/own_checks.tcl`): the scan shift simulation through all
eight chains (`scan-shift`), the four-state reset simulation in Icarus
(`reset-x`), clock insertion, skew, macro-input hold and macro-pin setup at
SS, TT and FF with the macro clock lead reported as a goal (`clock-tree`),
hold-buffer area by cause at each corner (`hold-buffers`), the SLVT share
with a table of the stage that placed each SLVT cell (`slvt-share`) and
utilization (`utilization`). On run f668755-a every one of them passes.

## Known weaknesses

- The macro clock lead is a goal for choosing each branch, not a limit. On
  run f668755-a 15 of the 62 judged cases (31 macro clock pins at SS and at
  FF) miss the window of 20 ps at FF to 40 ps at SS, by up to 25.9 ps at FF
  (input macro 1's read clock). The four input macros' read clocks, which
  lag their few registers, miss the most. Hold at
  every macro input and the skew over all sinks, which the window protects,
  are met at all three corners (own check clock-tree).
- Scan hold buffers remain the largest cause (3,833 of 4,675, 279.4 um2, run
  f668755-a). A hop within one clock leaf has only about 17 ps of hold slack
  of its own at FF against the 10 ps uncertainty and the 17 ps margin.
- The hold margin and the macro-pin uncertainty of the flow come from one
  run (4aa6625-a, `doc/plan.rst`, Timing margins), measured before the
  chains were restitched.
- The detector works from about 15 dB Es/N0 upwards. At 12 dB it loses lock,
  because of the two-symbol matched-filter window and the four-class state
  partition (model figures in `doc/datapath.rst`).
- Lock can drop for a while on a correctly deciding channel, because the
  error detector uses a decision one symbol old that is still tentative. The
  offsets run ends with channel 5 unlocked (LOCKED = 0xFFDF), in the RTL and
  the model alike.
- In release 1.1, acquisition at 30 dB needs the carrier within 0.0005 cycle
  a symbol of its configured frequency, the start within -0.15 to +0.35
  sample of the symbol timing and a symbol period from 250 ppm shorter to
  400 ppm longer than two samples, each with the other offsets at zero.
  Within them at most one start in 200 fails to lock before N, retries or
  decides wrongly after lock (at most 1 of 1,000 in each row on commit
  c31f178's copy, `runs/release_1_1_progress.rst`). Together the limits are
  narrower: a start 0.15 sample early with a carrier offset of 0.0004 cycle a
  symbol or a symbol period 100 ppm short fails in 27 and 12 of 1,000 starts.
  On the same starts release 1.0 fails more often, except with a symbol period
  beyond those limits, and in this sense it does not meet the wider limits
  that its own datapath description gives (31 of 1,000 starts fail at a
  carrier offset of 0.0005 and 204 at a start 0.25 sample early). A lock
  retry flips the parity. In release 1.0 it never steps the timing, and in
  release 1.1 it takes the timing shadow, the timing phase of the last time
  the lock count fell, so a channel whose lock count has never been full
  restarts with the timing it started with.
- Only ACS_UNITS = 8 is built; an assertion rejects 4.
- Release 1.1's ECO stitches each new register next to a 1.0 flip-flop of a
  nearby clock leaf, so only the chains that pass near the change take them:
  on run 57395ad-eco3 the longest chain has 981 flip-flops against 936 in
  1.0 (5% more shift cycles), and 1.0's rule of one eighth of each domain a
  chain no longer holds.
- The ECO's held routing is not checked by the router for corner-to-corner
  spacing against the held wires (run 57395ad-eco3: 384 such errors at
  sign-off), and its window rule reroutes 1.0 nets around each violation
  from scratch, so the routed set grows with every attempt (3,547 nets with
  new wires on that run against 1,405 changed).
- The ECO routing removes the access points that the 1.0 route stored in the
  database, since the router stopped with a segmentation fault while writing
  its own over them; the router computes them again for the pins it routes,
  and nothing after routing reads them.
- The block is larger than planned: 66,047 synthesized cells against about
  44,500, mostly in the branch metrics, trellis and context pipeline
  (`runs/first_placement.rst`).
- Five mutants survive (10 and 12 of the 30, 90, 93 and 101 of the 20). Each
  is argued equivalent at the ports in `runs/mutants.rst`, without a formal
  proof, since the design is too large for the check's own analysis.
- Where a result depends on cycle timing that the model does not know (the
  restart point after an overrun, the blocks lost in a flush), the bench
  relaxes its comparison; `doc/plan.rst` says how.
- The drop analysis is pessimistic on this grid. On the database of run
  bd58bc7-a it read 43.6 mV, where an exact solve of the same resistor
  network in ngspice, with the same loads, gave 8.4 mV (a one-off probe,
  not kept in the repository); the grid was made stiff enough to pass the
  analysis's own figure. The M9 straps, which are
  the supply pins, are now 10.8 um apart, so the chip's grid has twice as
  many to join.
- The 2% drop is taken by this level alone. In a chip, the top grid's drop
  adds to it.
