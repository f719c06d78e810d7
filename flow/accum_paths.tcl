set corner $::env(ACCUM_CORNER)
set side [dict get {SS max FF min} $corner]
set check [dict get {max setup min hold} $side]

# LIBRARIES AND DATABASE
suppress_message STA 1212
foreach library $::env(ACCUM_LIBS) {
  read_liberty $library
}
read_db $::env(ACCUM_ODB)

# PARASITICS AND CONSTRAINTS
# The SPEF is read before the constraints, whose port budgets measure the
# clock arrival, and again after them, because the timer keeps the reduced
# net models from that measurement and a later set_load does not reach them.
proc read_parasitics {spef} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef $spef
  sta::set_path_divider /
}
read_parasitics $::env(ACCUM_SPEF)

set ::clock_tree_built 1
read_sdc $::env(ACCUM_SDC)
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1
read_parasitics $::env(ACCUM_SPEF)
if {![sta::is_path_group_name accum_loop]} {
  error "$::env(ACCUM_SDC) defines no path group accum_loop"
}

# WORST PATHS
set_cmd_units -time ns -capacitance fF -resistance kohm
set report $::env(ACCUM_REPORT)
set selections [list \
  "from u_lanes0" [get_cells u_lanes0.*] \
  "from u_lanes1" [get_cells u_lanes1.*] \
  "from u_accum" [get_cells u_accum.*] \
  "overall" {}]

set out [open $report w]
puts $out "accum_loop $check at $corner, [file tail $::env(ACCUM_ODB)] with [file tail $::env(ACCUM_SPEF)]"
puts $out [format "%-14s %9s  %s" selection "slack ns" "startpoint -> endpoint"]
foreach {label cells} $selections {
  set from [expr {[llength $cells] ? [list -from $cells] : {}}]
  set path [find_timing_paths -path_group accum_loop -path_delay $side {*}$from]
  if {![llength $path]} {
    error "no accum_loop $check path $label"
  }
  puts $out [format "%-14s %9.4f  %s -> %s" $label [expr {[$path slack] * 1e9}] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
close $out

foreach {label cells} $selections {
  set from [expr {[llength $cells] ? [list -from $cells] : {}}]
  set out [open $report a]
  puts $out "\n[string repeat = 78]\naccum_loop $check at $corner, $label\n"
  close $out
  report_checks -path_group accum_loop -path_delay $side {*}$from -format full \
    -fields {slew cap fanout} -digits 4 >> $report
}
