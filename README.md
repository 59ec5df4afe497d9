# Dansville-DEM

Dansville-DEM is one slice of the multi-h CPM detector of a telemetry ground
receiver. It demodulates 16 channels of ARTM Tier II CPM (quaternary, 3RC,
h = 4/16 and 5/16 in alternation) from two-sample-per-symbol baseband and
hands the decided bytes to the frame synchronizer. The block is one flat level,
`dem`, on ASAP7 at 850 MHz, with 20 SRAM macros, built with
OpenROAD-flow-scripts and the project's own floorplan, power grid, scan and
clock hooks.

![Routed layout, run ba4f0d4-c](runs/final_layout.png)

The design is **not signed off**. The last whole run of `signoff run
signoff/dem.toml` (run ba4f0d4-c, `runs/clean_rebuild.rst`) ended SIGNOFF FAIL
with 24 checks passed and rtl, ir, slack, electrical and record failed. Every
open item, and each miss of the project's own checks, stands in
`signoff/pending` with its figure. The RTL is not frozen yet: the output
FIFO's flush handshake still leaves control outputs unknown in the four-state
reset simulation.

## Targets and results

Figures come from run ba4f0d4-c (a clean rebuild of commit ba4f0d4 to GDS and
its whole sign-off run) unless the row names another run.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload | at least 420 Msym/s | 425.03 Msym/s | bench run workload |
| clk_core 850 MHz, setup at SS with 5% OCV and 35 ps | slack >= 0 | +30.6 ps (func) | ba4f0d4-c |
| Hold at SS, TT and FF, 10 ps uncertainty | slack >= 0 | func +20.4, +14.1, +4.8 ps; shift -39.6, -34.6, -31.8 ps | ba4f0d4-c |
| Clock skew, clk_core and clk_smp | 80 ps | 78.2 ps (SS) | ba4f0d4-c |
| Clock insertion delay | at most 350 ps | mean 346.9 ps, latest sink 370.5 ps (clk_core, SS) | ba4f0d4-c, own check |
| Macro clock lead | 20 ps at FF to 40 ps at SS | -7.7 ps at FF to 50.7 ps at SS | ba4f0d4-c, own check |
| Hold buffers | under 10% of cell area | 5.8% (561.8 um2 of 9,706 um2) | ba4f0d4-c, own check |
| SLVT cells | at most 25% | 23.6% | ba4f0d4-c, own check |
| Starting utilization | 53% | 52.6% at placement, 55.6% final | ba4f0d4-c |
| Static IR drop | 2% per rail | 6.23% VDD, 5.28% VSS | ba4f0d4-c |
| Slew | Liberty's 320 ps | 22 pins up to 4.6 ps over | ba4f0d4-c |
| DRC, LVS, routing | no marker | 0 router violations, DRC 0 beyond the stock markers, LVS passed | ba4f0d4-c |
| Placed cells | about 50,000 (plan) | 74,986 (65,600 synthesized) | ba4f0d4-c |
| Line and branch coverage | 90% | 95.5% and 95.4% | ba4f0d4-c |
| Mutants caught | 85% of 30, 70% of 20 | 93.3% and 95.0% | ba4f0d4-c |
| Outline | core at 53% | core 328.32 x 79.92 um, die 332.64 x 84.24 um | ba4f0d4-c |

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

Other targets: `make synth`, `make floorplan`, `make place`, `make signoff`
(rebuilds the level from a clean checkout and runs the whole sign-off and the
project's own checks), `make clean`. `build/` holds every result.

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
(`slvt-share`) and utilization (`utilization`). On run ba4f0d4-c the scan
shift, skew, hold buffers, SLVT share and utilization pass, and clock
insertion, macro lead and the reset simulation fail.

## Known weaknesses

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
- The output FIFO's flush handshake relies on minimum flag lengths (a
  clk_out of at least about 107 MHz) and its state has no reset, so the
  four-state reset simulation shows out_valid, out_gap, out_channel and
  out_data unknown after reset. Gate-level runs from random starts pass.
- Only ACS_UNITS = 8 is built; an assertion rejects 4.
- The block is larger than planned: 65,600 synthesized cells against about
  44,500, mostly in the branch metrics, trellis and context pipeline
  (`runs/first_placement.rst`).
- Three mutants survive; each is shown equivalent at the ports in
  `runs/mutants.rst`.
- Where a result depends on cycle timing that the model does not know (the
  restart point after an overrun, the blocks lost in a flush), the bench
  relaxes its comparison; `doc/plan.rst` says how.
