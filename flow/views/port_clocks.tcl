# The port clocks of the hand-off SDC take a top's own clock arrival at the
# block's pins, as a top balanced to the block's registers would. The pins
# are those of every instance, which must see the clock within 0.5 ps.
proc scrb_port_clocks {instances} {
  global scrb_corner scrb_insertion

  # A pin's arrival read before a full timing update crashes the timer
  sta::worst_slack_cmd max
  foreach clock [dict keys [dict get $scrb_insertion $scrb_corner]] {
    set arrivals {}
    foreach instance $instances {
      set pin [get_pins $instance/$clock]
      lappend arrivals [expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
    }
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    if {$high - $low > 0.5} {
      error "$clock reaches the instances' pins between $low and $high ps"
    }
    set arrival [expr {($low + $high) / 2}]
    set latency [expr {$arrival + [dict get $scrb_insertion $scrb_corner $clock]}]
    set_clock_latency $latency [get_clocks ${clock}_ports]
    puts [format "port clock %s_ports: pin arrival %.1f ps, latency %.1f ps" $clock $arrival $latency]
  }
}
