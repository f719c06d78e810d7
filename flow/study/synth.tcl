set out $::env(STUDY_OUT)

# LIBRARIES AND NETLIST
suppress_message STA 1212
suppress_message STA 1010
foreach library $::env(STUDY_LIBS) {
  read_liberty $library
}
foreach lef $::env(STUDY_LEFS) {
  read_lef $lef
}
read_verilog $::env(STUDY_NETLIST)
link_design scrb

# CONSTRAINTS
# No clock tree and no parasitics: the clocks stay ideal and every wire is
# zero, so the slack is that of the mapped logic alone.
read_sdc $::env(STUDY_SDC)
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
set_cmd_units -time ns -capacitance fF -resistance kohm
foreach clock [all_clocks] {
  if {[$clock is_propagated]} {
    error "[get_full_name $clock] is propagated in the synthesis netlist"
  }
}

proc captured {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}

# SUMMARY
set summary [open $out.summary.txt w]
puts $summary "synthesis netlist, [file tail $::env(STUDY_SDC)] ([file dirname $::env(STUDY_SDC)]), ideal clocks, no wires"
puts $summary [captured report_worst_slack -max -digits 4]
puts $summary [captured report_tns -max -digits 4]
puts $summary "failing endpoints [sta::endpoint_violation_count max]"
puts $summary [captured report_logic_depth_histogram -num_bins 10]
close $summary

# ENDPOINTS
proc name {object} {
  if {$object in {NULL {}}} {
    return -
  }
  return [get_full_name $object]
}

# Logic levels of a path: the outputs of every cell after the startpoint
proc levels {end} {
  set start [get_property $end startpoint]
  set owner [expr {[$start is_top_level_port] ? "" : [name [$start instance]]}]
  set count 0
  foreach pin [[$end path] pins] {
    if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output"} continue
    if {[name [$pin instance]] eq $owner} continue
    incr count
  }
  return $count
}

# The bus of a register: its instance name without indices and the suffix
# that synthesis gave the flop
proc bus {pin} {
  if {[$pin is_top_level_port]} {
    return [regsub {\[\d+\]$} [name $pin] {}]
  }
  set instance [name [$pin instance]]
  if {[regexp {^_\d+_$} $instance]} {
    return unnamed
  }
  return [regsub -all {\[\d+\]} [regsub {\$_[A-Z0-9_]+_$} $instance {}] {[*]}]
}

set table [open $out.endpoints.tsv w]
puts $table [join {endpoint startpoint bus slack_ps levels gated_clock output_delay} \t]
set buses {}
foreach end [find_timing_paths -path_delay max -group_path_count 100000000 -endpoint_path_count 1] {
  set endpoint [get_property $end endpoint]
  set slack [expr {[$end slack] * 1e12}]
  set depth [levels $end]
  set group [bus $endpoint]
  puts $table [join [list [name $endpoint] [name [get_property $end startpoint]] $group \
    [format %.3f $slack] $depth [$end is_gated_clock] [$end is_output_delay]] \t]
  if {![dict exists $buses $group] || $slack < [lindex [dict get $buses $group] 0]} {
    dict set buses $group [list $slack $depth]
  }
  dict lappend pins $group $endpoint
}
close $table

# WORST CONES
# The buses named in STUDY_BUSES, or else the window's entry_map and the
# named buses with the worst slack. A cone is every cell in the transitive
# fanin of the bus's endpoints, back to registers and ports.
if {[info exists ::env(STUDY_BUSES)] && [file exists $::env(STUDY_BUSES)]} {
  set file [open $::env(STUDY_BUSES)]
  set chosen [lmap line [lrange [split [read -nonewline $file] \n] 1 end] {lindex [split $line \t] 0}]
  close $file
} else {
  set ranked [lsort -real -index 1 [lmap {group value} $buses {list $group [lindex $value 0]}]]
  set chosen {u_window.entry_map[*][*]}
  foreach item $ranked {
    set group [lindex $item 0]
    if {$group in $chosen || $group eq "unnamed" || ![string match *.* $group]} continue
    lappend chosen $group
    if {[llength $chosen] == 10} break
  }
}
set table [open $out.cones.tsv w]
puts $table [join {bus endpoints worst_slack_ps levels_worst_path levels_max cells area_um2} \t]
foreach group $chosen {
  if {![dict exists $pins $group]} {
    error "no endpoint of bus $group"
  }
  set ends [get_pins [lmap pin [dict get $pins $group] {get_full_name $pin}]]
  set cells [get_fanin -to $ends -flat -only_cells -trace_arcs timing]
  set count 0
  set area 0.0
  foreach cell $cells {
    set master [$cell liberty_cell]
    if {$master eq "NULL" || [regexp {^(DFF|SDF|ICG|fakeram)} [$master name]]} continue
    incr count
    set area [expr {$area + [get_property $master area]}]
  }
  set most 0
  foreach end [find_timing_paths -to $ends -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
    set most [expr {max($most, [levels $end])}]
  }
  lassign [dict get $buses $group] slack depth
  puts $table [join [list $group [llength $ends] [format %.3f $slack] $depth $most $count [format %.2f $area]] \t]
}
close $table

# WORST PATH OF EACH CONE
set report $out.cones.rpt
close [open $report w]
foreach group $chosen {
  report_checks -to [get_pins [lmap pin [dict get $pins $group] {get_full_name $pin}]] -path_delay max -format full -fields {input_pins fanout} -digits 4 >> $report
}
