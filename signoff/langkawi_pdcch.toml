include = "signoff/langkawi_pdcch.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/langkawi_pdcch/base/1_2_yosys.v"
odb = "build/flow/results/asap7/langkawi_pdcch/base/6_final.odb"
gds = "build/flow/results/asap7/langkawi_pdcch/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The kit's fakeram models OR a write into the array, so the bench and gate simulation use our own.
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
