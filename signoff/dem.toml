include = "signoff/dem.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/dem/base/1_2_yosys.v"
odb = "build/flow/results/asap7/dem/base/6_final.odb"
gds = "build/flow/results/asap7/dem/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/dem_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/dem_shift.sdc"]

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
