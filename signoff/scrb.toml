include = "signoff/scrb.limits.toml"
design = "design.json"
patience = 4

# The build folder of the flow variant under judgement (make's BUILD)
[vars]
build = "build/scrb"

[files]
synth = "$build/synth/1_2_yosys.v"
odb = "$build/final/6_final.odb"
gds = "$build/final/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"
