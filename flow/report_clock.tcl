# Clock arrival at every register and SRAM clock pin at the slow corner, and
# the worst slack of each group at both corners
set arrivals {}
set arrival_of {}
set clock_arrivals {}
set over 0
sta::worst_slack_cmd max
foreach pin [sta::all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {^\S+ slow \S+ (\S+) } [$path tag] -> clock]} {
      set time [expr {[$path arrival] * 1e12}]
      if {$arrival eq "" || $time > $arrival} {
        set arrival $time
        set arrival_clock $clock
      }
    }
  }
  $paths finish
  if {$arrival eq "" || [$pin net] eq "NULL"} {
    continue
  }
  lappend arrivals $arrival
  dict set arrival_of [get_full_name [$pin instance]] [list $arrival_clock $arrival]
  dict lappend clock_arrivals $arrival_clock $arrival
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

# Registers on port paths, whose budgets count from the mean arrival. The
# search runs through combinational cells from the data ports, forward from
# inputs and backward from outputs.
proc port_registers {} {
  set found {}
  set seen {}
  set queue {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {[string match scan_* [$bterm getName]] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    lappend queue [list $net [$bterm getIoType]]
  }
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net direction
    if {[dict exists $seen [$net getName],$direction]} {
      continue
    }
    dict set seen [$net getName],$direction 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {($direction eq "INPUT") == [$iterm isOutputSignal]} {
        continue
      }
      if {[string match SDF* $master]} {
        dict set found [$inst getName] 1
      } elseif {![$inst isBlock] && ![string match ICG* $master]} {
        foreach other [$inst getITerms] {
          set next [$other getNet]
          if {$next eq "NULL" || [$next getSigType] ne "SIGNAL"} {
            continue
          }
          if {($direction eq "INPUT") == [$other isOutputSignal]} {
            lappend queue [list $next $direction]
          }
        }
      }
    }
  }
  return [dict keys $found]
}
set port_registers [port_registers]
dict for {clock times} $clock_arrivals {
  set clock_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  set count 0
  set far 0
  set worst 0.0
  foreach name $port_registers {
    set name [string map {\\ {}} $name]
    if {![dict exists $arrival_of $name]} {
      continue
    }
    lassign [dict get $arrival_of $name] register_clock arrival
    if {$register_clock ne $clock} {
      continue
    }
    incr count
    set offset [expr {$arrival - $clock_mean}]
    if {abs($offset) > 50.0} {
      incr far
    }
    if {abs($offset) > abs($worst)} {
      set worst $offset
    }
  }
  puts [format "port registers of %s (slow): %d, mean arrival %.1f ps, %d more than 50 ps from it, worst %+.1f ps" \
    $clock $count $clock_mean $far $worst]
}

report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
foreach scene {slow fast} {
  puts "scene $scene"
  report_checks -path_delay max -scenes $scene -format slack_only -digits 1
  report_checks -path_delay min -scenes $scene -format slack_only -digits 1
}
report_tns -max -digits 1
report_tns -min -digits 1
