# Dansville-DEM

Dansville-DEM is one slice of the multi-h CPM detector of a telemetry ground
receiver. It demodulates 16 channels of ARTM Tier II CPM (quaternary, 3RC,
h = 4/16 and 5/16 in alternation) from two-sample-per-symbol baseband and
hands the decided bytes to the frame synchronizer. The block is one flat level,
`dem`, on ASAP7 at 850 MHz, with 20 SRAM macros, built with
OpenROAD-flow-scripts and the project's own floorplan, power grid, scan and
clock hooks.

![Routed layout, run d214e43-a](runs/final_layout.png)

The design is **not signed off**. The last whole run of `signoff run
signoff/dem.toml` (run d214e43-a, `runs/rebuild_d214e43.rst`) passed 25
checks, and one real miss remains: hold at FF on four scan-in paths, by up to
4.3 ps. The other failures of that run were pending rows that no longer had
anything under them (rtl, ir and record), since removed. Of the project's
own checks, the macro clock lead and the SLVT share miss. Every open item,
and each miss of the project's own checks, stands in `signoff/pending` with
its figure. The RTL is frozen from commit 82827f5 (`doc/plan.rst`, section
RTL freeze).

## Targets and results

Figures come from run d214e43-a (a clean rebuild of commit d214e43 to GDS, its
whole sign-off run and the own checks) unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload | at least 420 Msym/s | 425.03 Msym/s | bench run workload |
| clk_core 850 MHz, setup at SS with 5% OCV and 35 ps | slack >= 0 | +48.2 ps (func) | d214e43-a |
| Hold at SS, TT and FF, 10 ps uncertainty | slack >= 0 | +16.3, +2.7, -4.3 ps (4 scan-in endpoints at FF, both modes) | d214e43-a |
| Clock skew, clk_core and clk_smp, crossing included | 80 ps | 64.6, 64.6, 70.6 ps at SS, TT, FF | d214e43-a, own check |
| Clock insertion delay, latest sink | at most 350 ps | 314.4 ps (clk_smp, SS), 310.7 ps (clk_core, SS) | d214e43-a, own check |
| Macro clock lead | 20 ps at FF to 40 ps at SS | 3.7 ps at FF to 48.3 ps at SS | d214e43-a, own check |
| Hold buffers | under 10% of cell area | 6.0% (591.5 um2 of 9,824 um2) | d214e43-a, own check |
| SLVT cells | at most 25% | 26.0% (19,659 of 75,742) | d214e43-a, own check |
| Starting utilization | 53% | 53% at placement, 56.0% final | d214e43-a |
| Static IR drop | 2% per rail | 1.04% (7.3 mV) VDD, 0.96% (6.7 mV) VSS | d214e43-a |
| Slew, capacitance, fanout | Liberty's limits | no pin over | d214e43-a |
| DRC, LVS, routing | no marker | 0 router violations, DRC 0 beyond the stock markers, LVS passed | d214e43-a |
| RTL against the final netlist | every register proved | 7,453 of 7,467 proved, 14 (arithmetic) equal over 64 random runs of 20,000 cycles | d214e43-a |
| Four-state reset simulation | no unknown control output | none in 426 samples | d214e43-a, own check |
| Scan shift | every chain | 8 chains, 7,465 flip-flops | d214e43-a, own check |
| Placed cells | about 50,000 (plan) | 75,742 (66,429 synthesized) | d214e43-a |
| Line and branch coverage | 90% | 97.2% and 96.2% | d214e43-a |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% and 90.0% | d214e43-a |
| Power (workload, TT) | not bounded | 127.5 mW, 94.2 mW of it in the macros | d214e43-a |
| Outline | core at 53% | core 328.32 x 79.92 um, die 332.64 x 84.24 um | d214e43-a |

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
takes the flow through global placement with its failure checks, runs
`signoff run --early` on that database and holds it to the floorplan and scan
targets with `scripts/check_floorplan.tcl`.

Other targets: `make synth`, `make floorplan`, `make place`, `make cts`,
`make route`, `make final`, `make eco` (the hold ECO on the final
database, written as the flow variant `eco`), `make signoff` (rebuilds the level from a clean
checkout, runs the whole sign-off and the project's own checks, and writes
the hand-off views), `make handoff` (GDS, abstract LEF, Liberty at the slow
and fast corners, netlist, SPEF and the mode SDC files in `build/handoff/`)
and `make clean`. `build/` holds every result. A stage is removed and rebuilt
when the content of its inputs changes, whatever the file dates say.

The Liberty views are written from the flow's SDC, whose set_driving_cell on
the inputs adds the driver's delay to every input arc. A chip team that
reads the views at the top should know this, or time the block flat with
`dem.v` and `dem.spef`.

## Contents

| Folder | What it holds |
|---|---|
| `doc/` | the specification (`plan.rst`, with `datapath.rst`), the interface (`interface.rst`) and the design review (`design_review.rst`) |
| `rtl/` | the SystemVerilog RTL, one module per file, and behavioural models of the macros in `rtl/macros/` |
| `model/` | the bit-accurate Python reference model and the case generator |
| `tb/`, `tests/cases/` | the self-checking testbench and its generated cases |
| `constraints/` | SDC for the `func` and `shift` modes and for the flow |
| `flow/`, `Makefile` | ORFS configuration and hooks |
| `scripts/` | the project's own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the pending list |
| `runs/` | the run table and a record of each run that decided something |

## Project checks

`make own-checks` runs the project's own scripts on the final database, each
of which prints PASS or FAIL with its figure and was seen to fail on a damaged
copy (`tests/faults/own_checks.tcl`): the scan shift simulation through all
eight chains (`scan-shift`), the four-state reset simulation in Icarus
(`reset-x`), clock insertion, skew and macro lead at SS, TT and FF
(`clock-tree`), hold-buffer area by cause (`hold-buffers`), the SLVT share
(`slvt-share`) and utilization (`utilization`). On run d214e43-a all of them
pass except the macro lead and the SLVT share.

## Known weaknesses

- Hold at FF misses by up to 4.3 ps on four scan-in paths into clk_cfg
  flip-flops (run d214e43-a). clk_cfg is padded to clk_core's insertion, so
  these inputs need about 200 ps of delay, and the flow's repair stopped a few
  picoseconds short of sign-off's derate, because the flow's SDC times the
  scan inputs against clk_core and the mode SDCs against clk_cfg. `make eco`
  (after `make final`) adds one RVT BUFx2 before each of the four flip-flops
  and reroutes; on the database of run d214e43-a sign-off then passed slack
  (36 of 36 items) and placement. Its detailed routing reroutes every net
  (58 minutes), not only the new ones. Routing, drc, lvs and gatesim were not run
  on the ECO database, and the stage is not yet part of `make signoff`.
- 26.0% of the cells are SLVT against 25% at most (run d214e43-a). The SLVT
  clock tree, which brought the insertion under 350 ps, and the repair after
  it raised the share from 23.6%. A swap of SLVT cells with setup slack to
  LVT on the routed database is the planned fix.
- The macro clock lead misses its window (20 ps at FF to 40 ps at SS) on a
  few macros, because the registers that feed one macro spread 15 to 24 ps
  at SS. Hold at the macro inputs is met with buffers instead (17.5 um2).
- The detector works from about 15 dB Es/N0 upwards. At 12 dB it loses lock,
  because of the two-symbol matched-filter window and the four-class state
  partition (model figures in `doc/datapath.rst`).
- Lock can drop for a while on a correctly deciding channel, because the
  error detector uses a decision one symbol old that is still tentative. The
  offsets run ends with channel 5 unlocked (LOCKED = 0xFFDF), in the RTL and
  the model alike.
- Acquisition needs the carrier within about 0.0008 cycle a symbol of its
  configured frequency and the start within -0.25 to +0.35 sample of the
  symbol timing. A lock retry flips the parity but never steps the timing.
- Only ACS_UNITS = 8 is built; an assertion rejects 4.
- The block is larger than planned: 66,429 synthesized cells against about
  44,500, mostly in the branch metrics, trellis and context pipeline
  (`runs/first_placement.rst`).
- Four mutants survive. Three are shown equivalent at the ports and one only
  changes the order between traceback engines at the FIFO, which the
  interface leaves free (`runs/mutants.rst`).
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
