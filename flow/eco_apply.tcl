source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set block [ord::get_db_block]

proc swap_master {name master} {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master]
}

source $::env(RESULTS_DIR)/5_4_eco_changes.tcl
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb
