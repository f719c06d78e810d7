set corner $::env(STUDY_CORNER)
set side [dict get {SS max FF min} $corner]
set out $::env(STUDY_OUT)
set worst_count $::env(STUDY_WORST)

# LIBRARIES AND DATABASE
suppress_message STA 1212
# The two clocks have no common period, and their crossings are bounded by
# max_delay alone
suppress_message STA 1010
foreach library $::env(STUDY_LIBS) {
  read_liberty $library
}
read_db $::env(STUDY_ODB)

# PARASITICS AND CONSTRAINTS
# The SPEF is read again after the constraints, because the port budgets
# measure the clock arrival and the timer then keeps the reduced net models
# that a later set_load does not reach.
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $::env(STUDY_SPEF)

set ::clock_tree_built 1
read_sdc $::env(STUDY_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $::env(STUDY_SPEF)
set_cmd_units -time ns -capacitance fF -resistance kohm

proc captured {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

# Drivers that the SPEF leaves out are counted in the summary
set annotation [captured report_parasitic_annotation]
if {[regexp -all {Found \d+} $annotation] != 2} {
  error "cannot read report_parasitic_annotation: $annotation"
}

# SUMMARY
set summary [open $out.summary.txt w]
puts $summary "corner $corner, [file tail $::env(STUDY_SDC)] ([file dirname $::env(STUDY_SDC)]), $side"
puts $summary [captured report_worst_slack -$side -digits 4]
puts $summary [captured report_tns -$side -digits 4]
puts $summary "failing endpoints [sta::endpoint_violation_count $side]"
puts $summary [string trim $annotation]
close $summary

# ENDPOINTS
# One path a group for every endpoint, as sign-off lists them
proc ends {side args} {
  find_timing_paths -path_delay $side -group_path_count 100000000 -endpoint_path_count 1 {*}$args
}
proc name {object} {
  if {$object in {NULL {}}} {
    return -
  }
  return [get_full_name $object]
}

set accum {}
foreach end [ends $side -path_group accum_loop] {
  dict set accum [name [get_property $end endpoint]] 1
}
if {![dict size $accum]} {
  error "no accum_loop endpoint"
}

set table [open $out.endpoints.tsv w]
puts $table [join {endpoint startpoint group slack_ps start_clock end_clock gated_clock output_delay} \t]
foreach end [ends $side] {
  set endpoint [name [get_property $end endpoint]]
  set group [expr {[dict exists $accum $endpoint] ? "accum_loop" : "other"}]
  puts $table [join [list $endpoint [name [get_property $end startpoint]] $group \
    [format %.3f [expr {[$end slack] * 1e12}]] [name [get_property $end startpoint_clock]] \
    [name [get_property $end endpoint_clock]] [$end is_gated_clock] [$end is_output_delay]] \t]
}
close $table

# WORST PATHS
# Each of the worst endpoints gets its own full report, so that the
# decomposition reads one path an endpoint.
set fields {input_pins net fanout cap slew}
set worst {}
if {$worst_count > 0} {
  set worst [find_timing_paths -path_delay $side -group_path_count $worst_count -endpoint_path_count 1 -sort_by_slack]
  set worst [lrange $worst 0 [expr {$worst_count - 1}]]
}

# Report commands free the path ends of an earlier search, so the pins are
# taken first.
set registers {}
set worst_pins {}
foreach end $worst {
  set pin [get_property $end endpoint]
  set start [get_property $end startpoint]
  lappend worst_pins $pin
  if {![$pin is_top_level_port]} {
    dict set registers [name [$pin instance]] end
  }
  if {![$start is_top_level_port]} {
    dict set registers [name [$start instance]] start
  }
}
set report $out.paths.rpt
close [open $report w]
foreach pin $worst_pins {
  report_checks -to $pin -path_delay $side -format full_clock_expanded -fields $fields -digits 6 >> $report
}

# PORT PATHS
# fr_ready into the clock gate _98037_, and eg_tready with its hold cell
# The failing endpoints behind each hold cell or high-fanout driver on the
# worst path of a port are listed with their slack.
proc drivers {end} {
  set found {}
  foreach pin [[$end path] pins] {
    if {[sta::is_clock $pin] || [$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
    set master [[[$pin instance] liberty_cell] name]
    set loads [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    if {[string match HB* $master] || $loads > 32} {
      lappend found [name $pin]
    }
  }
  return $found
}
if {$side eq "max"} {
  set report $out.ports.rpt
  close [open $report w]
  set table [open $out.ports.tsv w]
  puts $table [join {port driver endpoint slack_ps} \t]
  foreach port {fr_ready eg_tready} {
    set shared [drivers [lindex [find_timing_paths -from [get_ports $port] -path_delay max] 0]]
    foreach driver $shared {
      foreach end [find_timing_paths -from [get_ports $port] -through [get_pins $driver] -path_delay max \
          -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        puts $table [join [list $port $driver [name [get_property $end endpoint]] \
          [format %.3f [expr {[$end slack] * 1e12}]]] \t]
      }
    }
    report_checks -from [get_ports $port] -path_delay max -format full_clock_expanded -fields $fields -digits 6 >> $report
  }
  close $table
}

# REGISTERS OF THE WORST PATHS
# Worst slack of the paths into and out of each register, the room that a
# later or earlier clock at that register would eat
proc worst_slack {paths} {
  set slack ""
  foreach path $paths {
    if {$slack eq "" || [$path slack] < $slack} {
      set slack [$path slack]
    }
  }
  return [expr {$slack eq "" ? "-" : [format %.3f [expr {$slack * 1e12}]]}]
}
if {[info exists ::env(STUDY_REGISTERS)]} {
  set registers {}
  set file [open $::env(STUDY_REGISTERS)]
  foreach line [lrange [split [read -nonewline $file] \n] 1 end] {
    dict set registers [lindex [split $line \t] 0] listed
  }
  close $file
}
# A register's path to itself keeps its slack under any clock shift, so the
# paths into it from other startpoints are kept apart.
proc from_others {paths register} {
  lmap path $paths {
    set start [get_property $path startpoint]
    if {![$start is_top_level_port] && [name [$start instance]] eq $register} continue
    set path
  }
}
set table [open $out.registers.tsv w]
puts $table [join {register role into_ps into_others_ps from_ps} \t]
dict for {register role} $registers {
  set cell [get_cells $register]
  set inputs [lsearch -all -inline -not -regexp [lmap pin [get_pins -of_objects $cell -filter "direction == input"] {name $pin}] {/(CLK|clk)$}]
  set into {}
  if {[llength $inputs]} {
    set into [find_timing_paths -to [get_pins $inputs] -path_delay $side -group_path_count 50 \
      -endpoint_path_count 50 -unique_paths_to_endpoint]
  }
  set into_worst [worst_slack $into]
  set others [worst_slack [from_others $into $register]]
  puts $table [join [list $register $role $into_worst $others \
    [worst_slack [find_timing_paths -from $cell -path_delay $side -group_path_count 1]]] \t]
}
close $table

# UNNAMED START REGISTERS
# A register that synthesis renamed is traced by the units that feed it and
# the units that it reaches
proc units {pins} {
  set found {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} {
      dict incr found port
    } else {
      set instance [name [$pin instance]]
      dict incr found [expr {[string first . $instance] > 0 ? [lindex [split $instance .] 0] : "unnamed"}]
    }
  }
  return [join [lmap {unit count} $found {list $unit $count}] ","]
}
set table [open $out.unnamed.tsv w]
puts $table [join {register fed_by reaches} \t]
dict for {register role} $registers {
  if {![regexp {^_\d+_$} $register]} continue
  set cell [get_cells $register]
  set data [get_pins -of_objects $cell -filter "direction == input"]
  set data [lsearch -all -inline -not -regexp [lmap pin $data {name $pin}] {/(CLK|SE|SI)$}]
  puts $table [join [list $register \
    [units [get_fanin -to [get_pins $data] -flat -startpoints_only -trace_arcs timing]] \
    [units [get_fanout -from [get_pins -of_objects $cell -filter "direction == output"] -flat -endpoints_only -trace_arcs timing]]] \t]
}
close $table

# SLVT WHAT-IF
# Every LVT or RVT logic cell on the worst path of a failing endpoint takes its
# SLVT twin in place. Wires and placement stay as they are, so this bounds the
# threshold lever from above without legalization.
if {$side eq "max" && [info exists ::env(STUDY_SLVT)]} {
  set swap {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$end path] pins] {
      if {[sta::is_clock $pin] || [$pin is_top_level_port]} continue
      set instance [$pin instance]
      set master [[$instance liberty_cell] name]
      if {![regexp {^(?!SDF|DFF|ICG|HB)(.*)_ASAP7_75t_[LR]$} $master -> base]} continue
      dict set swap [name $instance] ${base}_ASAP7_75t_SL
    }
  }
  set swapped 0
  dict for {instance master} $swap {
    incr swapped [sta::replace_cell $instance $master]
  }
  set total 0
  set slvt 0
  foreach instance [get_cells *] {
    set master [$instance liberty_cell]
    if {$master eq "NULL"} continue
    incr total
    incr slvt [string match *_ASAP7_75t_SL [$master name]]
  }
  set after [captured report_parasitic_annotation]
  if {[regexp -all {Found \d+} $after] != 2} {
    error "cannot read report_parasitic_annotation after the swap: $after"
  }
  set what_if [open $out.slvt.txt w]
  puts $what_if "cells on failing paths [dict size $swap], swapped $swapped, SLVT after $slvt of $total cells"
  puts $what_if [captured report_worst_slack -max -digits 4]
  puts $what_if [captured report_tns -max -digits 4]
  puts $what_if "failing endpoints [sta::endpoint_violation_count max]"
  puts $what_if [string trim $after]
  close $what_if

  set table [open $out.slvt.tsv w]
  puts $table [join {endpoint startpoint slack_ps} \t]
  foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1 -slack_max 0] {
    puts $table [join [list [name [get_property $end endpoint]] [name [get_property $end startpoint]] \
      [format %.3f [expr {[$end slack] * 1e12}]]] \t]
  }
  close $table
}
