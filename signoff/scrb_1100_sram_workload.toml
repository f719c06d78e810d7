# Static IR drop of the 1.1 GHz grade with 7.1 mW added to each SRAM instead
# of 4 mW. Sign-off adds macro_mw to the typical view's own 3.1 mW on the
# grade's workload, so each SRAM counts 10.2 mW here. Included limit files cannot override one another, so this file repeats the
# block's kind, kit and limits in place of including them. Run only its ir
# check (make LEVEL=scrb_1100 ir-sram-workload).
kind = "block"
kit = "asap7"
cells = 100000
design = "design_1100.json"
patience = 4

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# The 1.0 GHz grade's 6.8 mW is sign-off's macro_power_mw on its workload
# (27.30 mW in r24) shared by the four SRAMs. The grade's figure is found the
# same way on its own workload at 0.909 ns: signoff run signoff/scrb_1100.toml
# --only power on r24's final database gave macro_power_mw = 28.36 mW, so
# 7.09 mW a SRAM. The SRAM power follows from the bench's activity at the SRAM
# pins, which the layout barely moves, and the grade's own sign-off replaces
# the figure once its layout of record exists.
[power]
macro_mw.fakeram_256x128 = 7.1

[vars]
build = "build/scrb_1100"

[files]
synth = "$build/synth/1_2_yosys.v"
odb = "$build/final/6_final.odb"
gds = "$build/final/6_final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[mode]]
name = "func"
sdc = ["constraints/scrb_1100/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scrb_1100/shift.sdc"]
