set_thread_count $::env(VIEWS_THREADS)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set out $::env(VIEWS_REPORTS)

# DESIGN
suppress_message STA 1212
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)

# CONSTRAINTS
# The parasitics are read first, so that the budgets count from the extracted
# mean clock arrival. The analysis settings are those of sign-off.
set ::clock_tree_built 1
source $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# PORT GROUPS
# The groups of the hand-off test and the reports, in this order
set port_groups {
  ingress      {in0_* in1_* fr_*}
  write_notify {wn0_valid wn0_stripe* wn1_valid wn1_stripe*}
  hit          {wn0_ready wn0_ack wn0_hit wn1_ready wn1_ack wn1_hit}
  egress       {eg_*}
  ring         {ring_in_* ring_out_*}
  reset        {core_rst_n ring_rst_n}
}

proc ps {value} {
  if {abs($value) > 1e20} {
    return -
  }
  format %.1f $value
}

# PORT SLACKS
# The worst setup and hold slack of the paths through each port, in ps
set ports [open $out/ports_${mode}_${corner}.tsv w]
puts $ports "port\tgroup\tdirection\tsetup\thold"
set group_slack {}
dict for {group patterns} $port_groups {
  foreach port [get_ports $patterns] {
    set setup [get_property $port slack_max]
    set hold [get_property $port slack_min]
    puts $ports "[get_full_name $port]\t$group\t[get_property $port direction]\t[ps $setup]\t[ps $hold]"
    foreach side {setup hold} {
      set value [set $side]
      if {![dict exists $group_slack $group $side] || $value < [dict get $group_slack $group $side]} {
        dict set group_slack $group $side $value
      }
    }
  }
}
close $ports

# INSERTION
# The mean clock arrival at the registers, from which the port budgets count,
# and the clock's arrival at the pins that its port drives
set insertion [open $out/insertion_${mode}_${corner}.tsv w]
foreach clock {core_clk ring_clk} {
  set loads [get_pins -of_objects [get_nets $clock] -filter "direction == input"]
  if {![llength $loads]} {
    error "the $clock port drives no pin"
  }
  set sum 0
  foreach pin $loads {
    set sum [expr {$sum + ([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2}]
  }
  set pin_arrival [expr {$sum / [llength $loads]}]
  puts $insertion "$clock\t$corner\t[format %.1f [mean_clock_arrival $clock]]\t[format %.1f $pin_arrival]"
}
close $insertion

# REPORT
set report $out/timing_${mode}_${corner}.rpt
set summary [open $report w]
puts $summary "mode $mode, corner $corner, extracted parasitics\n"
puts $summary [format "worst setup slack %s ps, hold %s ps" \
  [ps [expr {[sta::worst_slack_cmd max] * 1e12}]] [ps [expr {[sta::worst_slack_cmd min] * 1e12}]]]
puts $summary "\nport group      setup (ps)   hold (ps)"
dict for {group slacks} $group_slack {
  puts $summary [format "%-14s %11s %11s" $group [ps [dict get $slacks setup]] [ps [dict get $slacks hold]]]
}
close $summary

report_tns -max -digits 1 >> $report
report_tns -min -digits 1 >> $report
foreach side {max min} {
  foreach group {accum_loop core_clk ring_clk} {
    report_checks -path_group $group -path_delay $side -format end -digits 1 >> $report
  }
}

# WORST PATHS
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 3 -fields {slew cap fanout} -digits 1 >> $report
  report_checks -path_group accum_loop -path_delay $side -fields {slew cap fanout} -digits 1 >> $report
}
dict for {group patterns} $port_groups {
  report_checks -through [get_ports $patterns] -path_delay max -fields {slew cap} -digits 1 >> $report
  report_checks -through [get_ports $patterns] -path_delay min -fields {slew cap} -digits 1 >> $report
}

# PORT GROUP PATHS
# The worst path through each port group in full, in ns, for the run records
set_cmd_units -time ns -capacitance fF -resistance kohm
set paths $out/port_paths_${mode}_${corner}.rpt
set handle [open $paths w]
puts $handle "worst max [format %.6f [expr {[sta::worst_slack_cmd max] * 1e9}]]"
puts $handle "worst min [format %.6f [expr {[sta::worst_slack_cmd min] * 1e9}]]"
close $handle
dict for {group patterns} $port_groups {
  foreach side {max min} {
    set handle [open $paths a]
    puts $handle "### $group $side"
    close $handle
    report_checks -through [get_ports $patterns] -path_delay $side -group_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 4 >> $paths
  }
}
