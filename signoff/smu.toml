# BAGPIPE-SMU sign-off configuration
include = "signoff/smu.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/6_final.odb"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/macro_models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["rtl/macro_models/fakeram_256x128.sv"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplan and the 16 chains are stitched by location after global placement"
