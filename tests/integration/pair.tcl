set_thread_count $::env(PAIR_THREADS)
set corner $::env(PAIR_CORNER)

# VIEWS
foreach lef $::env(PAIR_LEFS) {
  read_lef $lef
}
foreach lib $::env(PAIR_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PAIR_NETLIST)
link_design scrb_pair

# FLOORPLAN
# The drive groups side by side, group 0 west, with their ring pins on the
# north edges close to the link between them
set block [ord::get_db_block]
set master [[$block findInst u_group0] getMaster]
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
set margin 10.8
set die_width [expr {3 * $margin + 2 * $width}]
set die_height [expr {2 * $margin + $height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1 1 [expr {$die_width - 1}] [expr {$die_height - 1}]] -site asap7sc7p5t
source $::env(PAIR_TRACKS)
place_macro -macro_name u_group0 -location [list $margin $margin] -orientation R0
place_macro -macro_name u_group1 -location [list [expr {2 * $margin + $width}] $margin] -orientation R0

set die [$block getDieArea]
set boxes {}
foreach name {u_group0 u_group1} {
  set box [[$block findInst $name] getBBox]
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "$name lies outside the die"
  }
  lappend boxes $box
}
lassign $boxes west east
if {[$west xMax] > [$east xMin]} {
  error "u_group0 and u_group1 overlap"
}
puts [format "pair: die %.1f x %.1f um, macros at %.2f and %.2f um" $die_width $die_height \
  [expr {[$west xMin] / 1000.0}] [expr {[$east xMin] / 1000.0}]]

# CONSTRAINTS
# The block's own constraints of the mode, read once for both instances: a
# port name in them stands for the top's ports of that name in either drive
# group (g0_, g1_) or shared by both.
set scrb_corner $corner
rename get_ports top_get_ports
proc get_ports {args} {
  set found {}
  foreach pattern [lindex $args end] {
    foreach name [list $pattern g0_$pattern g1_$pattern] {
      lappend found {*}[top_get_ports -quiet {*}[lrange $args 0 end-1] $name]
    }
  }
  return $found
}
source $::env(PAIR_SDC)
rename get_ports {}
rename top_get_ports get_ports

# The top's clock ports drive both instances, so their pins see the clock
# later than the block's own constraints assume. The port clocks follow the
# top's arrival at the pins, as they would in a top balanced to the block.
source $::env(PAIR_PORT_CLOCKS)
scrb_port_clocks {u_group0 u_group1}

# SLACKS
# Every top port, and the ring link's pins at instance 1 and instance 0
proc ps {value} {
  if {abs($value) > 1e20} {
    return -
  }
  format %.1f $value
}
set out [open $::env(PAIR_OUT) w]
puts $out "port\tsetup\thold"
foreach port [get_ports *] {
  if {[get_property $port direction] in {input output}} {
    puts $out "[get_full_name $port]\t[ps [get_property $port slack_max]]\t[ps [get_property $port slack_min]]"
  }
}
foreach pin [get_pins {u_group1/ring_in_valid u_group1/ring_in_data* u_group0/ring_out_ready}] {
  puts $out "link:[get_full_name $pin]\t[ps [get_property $pin slack_max]]\t[ps [get_property $pin slack_min]]"
}
close $out
report_checks -path_delay max -digits 1
report_checks -path_delay min -digits 1
