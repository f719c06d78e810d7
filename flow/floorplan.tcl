# Macro places and pin regions are computed by floorplan.py from a copy of
# this database, and come back as Tcl.
set floorplan_dir $::env(OBJECTS_DIR)/floorplan
file mkdir $floorplan_dir
write_db $floorplan_dir/query.odb
exec $::env(OPENROAD_EXE) -no_splash -exit -python $::env(SCRB_FLOW)/floorplan.py \
  $floorplan_dir/query.odb $floorplan_dir >@ stdout 2>@ stderr

source $floorplan_dir/macros.tcl
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
