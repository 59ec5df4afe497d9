include = "signoff/dem.limits.toml"
design = "build/eco/design.json"
patience = 4

# clk_smp is divided from the PLL that gives clk_core, edge-aligned with it and timed both ways
related_clocks = [["clk_core", "clk_smp"]]

[vars]
base = "build/flow/results/asap7/dem/base"
eco = "build/eco/flow/results/asap7/dem/eco"

# the patched copy's synthesis, against which the edited netlist is proved
[files]
synth = "build/eco/synth/results/asap7/dem/base/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# The ECO edits the release 1.0 database in place, so the pins, their order, the outline, the
# clock tree, the placement and the M8 and M9 supply mesh with its vias must be those of 1.0.
# Excepted are the ECO's own cells (eco_*), whose new registers become clock-tree sinks, and the
# fill cells (FILLER_*, decaps included) taken out where a new cell is placed. The gates that the
# edit list replaces join the list by name. Every entry must match a change, or frozen fails.
[frozen]
start = "$base/6_final.odb"
keep = ["pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["M8", "V8", "M9", "V7"]
except = ["eco_*", "FILLER_*"]
reason = "eco_* are the cells that the lock detector ECO adds, its new registers among them, which become clock-tree sinks; FILLER_* are the fill and decap cells that the ECO removes to free the sites of its new cells"

[[mode]]
name = "func"
sdc = ["constraints/dem.sdc"]
vars = { DEM_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/dem.sdc"]
vars = { DEM_MODE = "shift" }

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/macros/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["rtl/macros/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in and chains stitched after floorplan and global placement"

[[crossing]]
scheme = "synchroniser"
from = ["u_output_fifo.read_gray", "u_output_fifo.write_gray", "u_output_fifo.out_flush", "u_output_fifo.core_flush", "u_register_port.request_level", "u_registers.acknowledge_level"]
reason = "two-flop synchronizers: the FIFO's Gray pointers and flush flags between clk_core and clk_out, the register port's request and acknowledge levels between clk_cfg and clk_core"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.request_write", "u_register_port.request_address", "u_register_port.request_wdata"]
reason = "held by the register port while its request level is up, and taken in clk_core only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_registers.acknowledge_rdata"]
reason = "held while the acknowledge level is up, and taken in clk_cfg only once the synchronized acknowledge is seen"

[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_smp_n", "rst_out_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each taken only by the two-flop reset synchronizer of its own domain"

# the lock detector runs of release 1.1, each holding the RTL to the model on new transitions; the
# twelve runs of the design description are taken
[[extra_bench]]
top = "dem_tb"
files = ["build/eco/copy/tb/dem_tb.sv"]
inc = ["build/eco/copy/tb"]
defines = ["DEM_SYNC_JITTER"]
timescale = "1ns/1ps"
plusargs = ["+test=lock_low_snr +cases=build/eco/copy/tests/cases/lock_low_snr",
            "+test=lock_hold +cases=build/eco/copy/tests/cases/lock_hold",
            "+test=lock_slip +cases=build/eco/copy/tests/cases/lock_slip"]

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches hold the scan bit for half a cycle where a chain changes clock domain"

# bounds from the edit list, which is not written yet: each stays at 0 until the list gives its
# count, so a run on an edited database fails here first
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 0
