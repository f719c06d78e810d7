# LIBRARIES
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavour {LVT SLVT RVT} {
  set libraries [glob -nocomplain \
    $library_dir/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE}_${flavour}_SS_*.lib.gz \
    $library_dir/asap7sc7p5t_SEQ_${flavour}_SS_*.lib]
  if {[llength $libraries] != 5} {
    error "cones: expected 5 SS libraries of $flavour, found [llength $libraries]"
  }
  foreach library $libraries {
    read_liberty $library
  }
}
read_liberty $library_dir/fakeram_256x128.lib

# NETLIST AND CONSTRAINTS
# Clocks stay ideal and nets carry pin loads only, so every delay is cell delay.
read_verilog $::env(NETLIST)
link_design scrb
read_sdc $::env(SDC)
set period [get_property [get_clocks core_clk] period]

proc endpoint_group {name} {
  set pin ""
  if {[regexp {^(.*)/([^/]+)$} $name -> instance pin]} {
    set name $instance
  }
  regsub {\$_.*$} $name "" name
  regsub -all {\[[0-9]+\]} $name "" name
  if {[regexp {^_[0-9]+_$} $name]} {
    return "(unnamed registers)"
  }
  if {[string match u_syndrome.u_buf* $name]} {
    regsub -all {\[[0-9]+\]} $pin "" pin
    return "$name/$pin"
  }
  return $name
}

# Stages are the cells after the start point, and buffers those among them
# that are buffers or inverters.
proc path_record {path} {
  set stages 0
  set buffers 0
  set fanout 0
  set points [get_property $path points]
  foreach point [lrange $points 1 end] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    incr stages
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^(BUF|INV|HB)} $cell]} {
      incr buffers
    }
    set loads [llength [get_pins -quiet -of_objects [get_nets -of_objects $pin] \
      -filter "direction == input"]]
    if {$loads > $fanout} {
      set fanout $loads
    }
  }
  set start [get_full_name [get_property $path startpoint]]
  set end [get_full_name [get_property $path endpoint]]
  set arrival [get_property [lindex $points end] arrival]
  return [list [format %.1f [get_property $path slack]] [format %.1f $arrival] \
    $stages $buffers $fanout $start $end]
}

set out [open $::env(OUT) w]
puts $out [join {kind group endpoints failing slack arrival stages buffers fanout start end} \t]

# ENDPOINT GROUPS
# Every endpoint within 300 ps of failing is grouped by its register bus,
# SRAM pin bus or port, and the worst path of each group is kept.
set worst ""
set total 0.0
set total_failing 0
set endpoints [dict create]
set failing [dict create]
set worst_paths [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 1000000 \
                -endpoint_path_count 1 -slack_max 300] {
  set group [endpoint_group [get_full_name [get_property $path endpoint]]]
  dict incr endpoints $group
  dict incr failing $group 0
  set slack [get_property $path slack]
  if {$worst eq "" || $slack < $worst} {
    set worst $slack
  }
  if {$slack < 0} {
    dict incr failing $group
    incr total_failing
    set total [expr {$total + $slack}]
  }
  if {![dict exists $worst_paths $group]} {
    dict set worst_paths $group $path
  }
}
if {$worst eq ""} {
  error "cones: no endpoint within 300 ps of failing"
}
# The total line gives the endpoints within 300 ps, the failing ones, the
# worst slack and, in the arrival column, the total negative slack.
set total_endpoints [tcl::mathop::+ {*}[dict values $endpoints]]
puts $out [join [list total all $total_endpoints $total_failing \
  [format %.1f $worst] [format %.1f $total] - - - - -] \t]
dict for {group path} $worst_paths {
  set record [path_record $path]
  puts $out [join [list group $group [dict get $endpoints $group] \
    [dict get $failing $group] {*}$record] \t]
}

# WINDOW ENTRY MAP
set entry_pins [get_pins -quiet u_window.entry_map*/D]
if {![llength $entry_pins]} {
  error "cones: no u_window.entry_map registers in $::env(NETLIST)"
}
set path [lindex [find_timing_paths -path_delay max -to $entry_pins \
  -group_path_count 1 -endpoint_path_count 1] 0]
puts $out [join [list cone u_window.entry_map [llength $entry_pins] - {*}[path_record $path]] \t]

# ACCUMULATE LOOP
set path [lindex [find_timing_paths -path_delay max -path_group accum_loop \
  -group_path_count 1 -endpoint_path_count 1] 0]
if {$path eq ""} {
  error "cones: no path in the accum_loop group"
}
puts $out [join [list cone accum_loop - - {*}[path_record $path]] \t]

puts $out [join [list period $period - - - - - - - - -] \t]
close $out
puts "cones: [dict size $worst_paths] endpoint groups within 300 ps, worst slack [format %.1f $worst] ps"
