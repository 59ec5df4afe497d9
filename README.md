# Dansville-DEM

Dansville-DEM is one slice of the multi-h CPM detector of a telemetry ground
receiver. It demodulates 16 channels of ARTM Tier II CPM (quaternary, 3RC,
h = 4/16 and 5/16 in alternation) from two-sample-per-symbol baseband and
hands the decided bytes to the frame synchronizer. The block is one flat level,
`dem`, on ASAP7 at 850 MHz, with 20 SRAM macros, built with
OpenROAD-flow-scripts and the project's own floorplan, power grid, scan and
clock hooks.

![Placed layout](runs/first_placement.png)

The design is **not signed off**. Every open item stands in `signoff/pending`
with its figure.

## Targets and results

Figures come from commit FIGURES_COMMIT unless the run names another.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sustained workload | at least 420 Msym/s | 425.03 Msym/s | bench run workload |
| clk_core at SS, setup | 1.176 ns, WNS >= 0 | WNS 0 after placement (worst +27.5 ps) | runs/first_placement.rst |
| Placed standard cells | about 50,000 (plan) | 71,509 | runs/first_placement.rst |
| Starting utilization | 53% | 53.1% on 328.32 x 79.92 um | runs/first_placement.rst |
| Line and branch coverage | 90% | 95.5% and 95.5% | runs/mutants.rst |
| Mutants caught | 85% of 30, 70% of 20 | 28 of 30, 19 of 20 | runs/mutants.rst |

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
