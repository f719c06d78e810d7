# Clock arrival at every register and SRAM clock pin at the slow corner, and
# the worst slack of each group at both corners
set arrivals {}
set over 0
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow } [$path tag]]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
      }
    }
  }
  $paths finish
  if {$arrival eq "" || [$pin net] eq "NULL"} {
    continue
  }
  lappend arrivals $arrival
  if {$arrival > 350.0} {
    incr over
  }
  if {[string match fakeram* [get_property [$pin instance] ref_name]]} {
    puts [format "clock arrival %-40s %6.1f ps" [get_full_name $pin] $arrival]
  }
}
set count [llength $arrivals]
set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
puts [format "clock arrival at %d sinks (slow): mean %.1f ps, min %.1f ps, max %.1f ps, spread %.1f ps, %d over 350 ps" \
  $count $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}] $over]

report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
foreach scene {slow fast} {
  puts "scene $scene"
  report_checks -path_delay max -scenes $scene -format slack_only -digits 1
  report_checks -path_delay min -scenes $scene -format slack_only -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
