# Static IR drop with each SRAM at the power its typical view gives on the
# workload (6.8 mW) instead of the specification's 4 mW. Included limit files
# cannot override one another, so this file repeats the block's kind, kit and
# limits in place of including them. Run only its ir check:
#   signoff run signoff/scrb_sram_workload.toml --only ir --out build/signoff/ir_sram_workload
kind = "block"
kit = "asap7"
cells = 100000
design = "design.json"
patience = 4

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 6.8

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
