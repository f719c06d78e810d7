set_thread_count $::env(ROUTE_THREADS)

# VIEWS
foreach lef $::env(ROUTE_LEFS) {
  read_lef $lef
}
read_verilog $::env(ROUTE_NETLIST)
link_design scrb_route

# FLOORPLAN
# As in the pair test: group 0 west of group 1, a 10.8 um margin round both
set block [ord::get_db_block]
set master [[$block findInst u_group0] getMaster]
set width [expr {[$master getWidth] / 1000.0}]
set height [expr {[$master getHeight] / 1000.0}]
set margin 10.8
set die_width [expr {3 * $margin + 2 * $width}]
set die_height [expr {2 * $margin + $height}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list 1 1 [expr {$die_width - 1}] [expr {$die_height - 1}]] -site asap7sc7p5t
source $::env(ROUTE_TRACKS)
place_macro -macro_name u_group0 -location [list $margin $margin] -orientation R0
place_macro -macro_name u_group1 -location [list [expr {2 * $margin + $width}] $margin] -orientation R0

# TOP PINS
# Each top pin faces the block pin that it serves: north pins straight up,
# group 1's east pins straight east. Group 0's east pins face group 1, so
# their top pins go to the north edge over the channel between the blocks,
# the highest block pin nearest to group 0.
set die [$block getDieArea]
set west_box [[$block findInst u_group0] getBBox]
set east_box [[$block findInst u_group1] getBBox]
set depth 0.192                  ;# four M4 or M5 pitches
set north [expr {[$die yMax] / 1000.0 - $depth / 2}]
set east [expr {[$die xMax] / 1000.0 - $depth / 2}]
set channel {}
foreach bterm [$block getBTerms] {
  set iterm [lindex [[$bterm getNet] getITerms] 0]
  set pin [$iterm getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2000.0}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2000.0}]
  set inst_box [[$iterm getInst] getBBox]
  if {[$pin yMax] == [$inst_box yMax]} {
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x $north] \
      -pin_size [list 0.024 $depth]
  } elseif {[$pin xMax] == [$east_box xMax]} {
    place_pin -pin_name [$bterm getName] -layer M4 -location [list $east $y] \
      -pin_size [list $depth 0.024]
  } elseif {[$pin xMax] == [$west_box xMax]} {
    lappend channel [list [$bterm getName] $y]
  } else {
    error "no top pin position for [$bterm getName]"
  }
}
set tracks {}
foreach x [[$block findTrackGrid [[ord::get_db_tech] findLayer M5]] getGridX] {
  if {$x > [$west_box xMax] && $x < [$east_box xMin]} {
    lappend tracks $x
  }
}
set step [expr {[llength $tracks] / [llength $channel]}]
set index [expr {([llength $tracks] - $step * ([llength $channel] - 1)) / 2}]
foreach entry [lsort -real -decreasing -index 1 $channel] {
  set x [expr {[lindex $tracks $index] / 1000.0}]
  place_pin -pin_name [lindex $entry 0] -layer M5 -location [list $x $north] \
    -pin_size [list 0.024 $depth]
  incr index $step
}

# ROUTING
# The detailed router stops after 16 passes, so that a route that does not
# converge fails in minutes. tests/integration/route_check.py then reads the
# log, the violation report and the routed DEF.
set_routing_layers -signal M2-M7
global_route -verbose
detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter 16 -verbose 1
write_def $::env(ROUTE_DEF)
