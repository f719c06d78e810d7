source $::env(OBJECTS_DIR)/floorplan/pins.tcl
