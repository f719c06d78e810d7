# DESIGN
# One instance of the model in a top of its own, its ports named as the block's
foreach lib $::env(MODEL_LIBS) {
  read_liberty $lib
}
read_verilog $::env(MODEL_WRAPPER)
link_design $::env(MODEL_TOP)

# CONSTRAINTS
# The hand-off SDC as a top reads it, with the port clocks on the top's own
# arrival at the pins
set scrb_corner $::env(VIEWS_CORNER)
source $::env(MODEL_SDC)
source [file dirname [info script]]/port_clocks.tcl
scrb_port_clocks u_block

# SLACKS
proc ps {value} {
  if {abs($value) > 1e20} {
    return -
  }
  format %.1f $value
}
set out [open $::env(MODEL_OUT) w]
puts $out "port\tsetup\thold"
foreach port [get_ports *] {
  if {[get_property $port direction] in {input output}} {
    puts $out "[get_full_name $port]\t[ps [get_property $port slack_max]]\t[ps [get_property $port slack_min]]"
  }
}
close $out
