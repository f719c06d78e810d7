# Static IR drop with 6.8 mW added to each SRAM instead of 4 mW. Sign-off adds
# macro_mw to the typical view's own 2.8 mW, so each SRAM counts 9.6 mW here
# and 6.8 mW in the block's own sign-off. Included limit files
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
