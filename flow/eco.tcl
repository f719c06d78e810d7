source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# PARASITICS
# Extracted from the routed database with the platform's rules and read for
# both corners. Extraction drops the router's patches from the database, so
# this session only chooses the changes, and flow/eco_apply.tcl makes them on
# the routed database as it was.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(OBJECTS_DIR)/eco.spef
read_spef $::env(OBJECTS_DIR)/eco.spef

proc report_state {stage} {
  puts "ECO $stage: setup [format %.1f [expr {[sta::worst_slack_cmd max] * 1e12}]] ps,\
    hold [format %.1f [expr {[sta::worst_slack_cmd min] * 1e12}]] ps,\
    slew violations [sta::max_slew_violation_count],\
    capacitance violations [sta::max_capacitance_violation_count]"
}

# Pins over their slew limit, from the violator report
proc slew_violators {} {
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}

# SLEW BAR
# Pins within 5 ps of Liberty's 320 ps are taken as misses, so that routing's
# last changes leave that much room.
set_max_transition 315 [current_design]

# BEFORE
report_state before
report_check_types -max_slew -max_capacitance -violators -digits 1

# SLVT SWAP
# The driver of each net over the slew limit becomes its SLVT twin. The twin
# has the same footprint and pin shapes, so placement and routing stand and
# the extracted parasitics still hold. Scan flops are LVT everywhere else
# (DONT_USE_CELLS), but in r2 both slew misses hung on one scan flop's
# output, routed 90 um across the SRAM row, so a scan flop that drives a
# miss is swapped too.
set setup_before [sta::worst_slack_cmd max]
set hold_before [sta::worst_slack_cmd min]
set swapped {}
foreach name [slew_violators] {
  set pin [get_pins $name]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "ECO: no single driver for $name"
    continue
  }
  set inst [sta::sta_to_db_inst [$driver instance]]
  if {[dict exists $swapped [$inst getName]]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
    puts "ECO: $name is driven by [$inst getName] ($master), which has no SLVT swap"
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    puts "ECO: $master has no SLVT twin"
    continue
  }
  $inst swapMaster $twin
  dict set swapped [$inst getName] [$twin getName]
}

# HOLD SWAPS
# A hold miss left by routing is mended at its endpoint: the buffer or gate
# that drives the endpoint's net becomes its RVT twin, which is slower at the
# same footprint. Clock gates keep their cells, and hold buffers are RVT delay
# cells already, so a miss behind one of them is left to the report. In r13
# one scan input missed by 0.2 ps at FF behind its port buffer. This session
# times both corners at once and read that path 5.6 ps better than sign-off,
# which times one corner at a time, so every endpoint within 8 ps is taken,
# and every port path within 14 ps, since a port must keep 10 ps.
#
# A scan hop between two clock leaves has no gate of its own: in r23 the
# register u_window.drained[1][61] drove u_queue.desc_place[5][22]/SI
# directly and kept 2.55 ps of hold at FF. Such a register becomes its RVT
# twin, whose clock to output is slower, when every path that it launches
# keeps REGISTER_SWAP_SETUP ps of setup after the swap and the endpoint
# gains; otherwise the swap is undone and the miss is left to the report.
set REGISTER_SWAP_SETUP 30.0

proc endpoint_hold {pin} {
  set paths [find_timing_paths -to $pin -path_delay min -group_path_count 1 -endpoint_path_count 1]
  set slack 1e30
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

proc launch_setup {inst} {
  set paths [find_timing_paths -from $inst -path_delay max -group_path_count 1 -endpoint_path_count 1]
  set slack 1e30
  foreach path $paths {
    set slack [expr {min($slack, [get_property $path slack])}]
  }
  return $slack
}

# The paths are read into a list first, since each later timing query
# invalidates the path objects of an earlier one.
set hold_misses {}
foreach path [find_timing_paths -path_delay min -slack_max 14.0 -group_path_count 400 -endpoint_path_count 1] {
  set endpoint [get_property $path endpoint]
  set port_path [expr {[[get_property $path startpoint] is_top_level_port] || [$endpoint is_top_level_port]}]
  if {$port_path || [get_property $path slack] <= 8.0} {
    lappend hold_misses $endpoint
  }
}
foreach endpoint $hold_misses {
  set net [get_nets -of_objects $endpoint]
  set driver [get_pins -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    puts "ECO: no single driver for the hold miss at [get_full_name $endpoint]"
    continue
  }
  set inst [sta::sta_to_db_inst [$driver instance]]
  set master [[$inst getMaster] getName]
  if {[dict exists $swapped [$inst getName]]} {
    puts "ECO: the hold miss at [get_full_name $endpoint] is driven by [$inst getName], swapped already"
    continue
  }
  if {[regexp {^(SDFH.*_ASAP7_75t_)L$} $master -> stem]} {
    set twin [[ord::get_db] findMaster ${stem}R]
    if {$twin eq "NULL"} {
      puts "ECO: $master has no RVT twin"
      continue
    }
    set hold_pre [endpoint_hold $endpoint]
    set master_pre [$inst getMaster]
    $inst swapMaster $twin
    set setup_post [launch_setup [$driver instance]]
    set hold_post [endpoint_hold $endpoint]
    if {$setup_post < $REGISTER_SWAP_SETUP || $hold_post <= $hold_pre} {
      $inst swapMaster $master_pre
      puts "ECO: the hold miss at [get_full_name $endpoint] is driven by the register [$inst getName],\
        kept at $master: as RVT its paths would keep [format %.1f $setup_post] ps of setup\
        and the endpoint [format %.1f $hold_post] ps of hold against [format %.1f $hold_pre]"
      continue
    }
    puts "ECO: register [$inst getName] to [$twin getName]: hold at [get_full_name $endpoint]\
      [format %.1f $hold_pre] to [format %.1f $hold_post] ps, setup of its paths [format %.1f $setup_post] ps"
    dict set swapped [$inst getName] [$twin getName]
    continue
  }
  if {[regexp {^(SDFH|ICG)} $master] || ![regexp {^(.*_ASAP7_75t_)(L|SL)$} $master -> stem]} {
    puts "ECO: the hold miss at [get_full_name $endpoint] is driven by [$inst getName] ($master), which has no RVT swap"
    continue
  }
  set twin [[ord::get_db] findMaster ${stem}R]
  if {$twin eq "NULL"} {
    puts "ECO: $master has no RVT twin"
    continue
  }
  $inst swapMaster $twin
  dict set swapped [$inst getName] [$twin getName]
}

# SETUP SWAPS
# Set by the 1.1 GHz grade only (ECO_SETUP_SLACK, ECO_SETUP_HOLD_FLOOR, in
# ps). Port budgets count from the tree's mean arrival, which 5_route.sdc
# holds as the flow estimated it, so the constraints are read again on the
# extracted tree first. Each endpoint below ECO_SETUP_SLACK then has the
# logic cells of its worst path swapped to their SLVT twins, which keep
# footprint and pins. A swap that brings any endpoint's hold below the floor
# is undone.
if {[info exists ::env(ECO_SETUP_SLACK)]} {
  set ::clock_tree_built 1
  source $::env(SCRB_SDC)
  set setup_target $::env(ECO_SETUP_SLACK)
  set hold_floor $::env(ECO_SETUP_HOLD_FLOOR)
  report_state "before setup swaps"

  proc hold_below {floor} {
    set pins {}
    foreach path [find_timing_paths -path_delay min -slack_max $floor -group_path_count 10000 \
        -endpoint_path_count 1] {
      lappend pins [get_full_name [get_property $path endpoint]]
    }
    return [lsort -unique $pins]
  }

  set setup_misses {}
  foreach path [find_timing_paths -path_delay max -slack_max $setup_target -group_path_count 2000 \
      -endpoint_path_count 1] {
    lappend setup_misses [get_full_name [get_property $path endpoint]]
  }
  puts "ECO: [llength $setup_misses] endpoints below $setup_target ps of setup"

  foreach endpoint $setup_misses {
    set path [lindex [find_timing_paths -to [get_pins $endpoint] -path_delay max -group_path_count 1 \
      -endpoint_path_count 1] 0]
    set slack_pre [get_property $path slack]
    if {$slack_pre >= $setup_target} {
      continue
    }
    set cells {}
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output" || [$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      set master [[$inst getMaster] getName]
      if {[dict exists $swapped [$inst getName]] || [regexp {^(SDF|DFF|ICG|HB)} $master]} {
        continue
      }
      if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} {
        continue
      }
      set twin [[ord::get_db] findMaster ${stem}SL]
      if {$twin ne "NULL"} {
        lappend cells [list $inst [$inst getMaster] $twin]
      }
    }
    if {![llength $cells]} {
      puts "ECO: setup at $endpoint [format %.1f $slack_pre] ps, no cell to swap"
      continue
    }
    set hold_pre [hold_below $hold_floor]
    foreach cell $cells {
      lassign $cell inst old twin
      $inst swapMaster $twin
    }
    set hold_new {}
    foreach pin [hold_below $hold_floor] {
      if {$pin ni $hold_pre} {
        lappend hold_new $pin
      }
    }
    set slack_post [lindex [lmap path [find_timing_paths -to [get_pins $endpoint] -path_delay max \
      -group_path_count 1 -endpoint_path_count 1] {get_property $path slack}] 0]
    if {[llength $hold_new]} {
      foreach cell $cells {
        lassign $cell inst old twin
        $inst swapMaster $old
      }
      puts "ECO: setup at $endpoint left at [format %.1f $slack_pre] ps: its swaps would bring hold at\
        [lindex $hold_new 0] and [expr {[llength $hold_new] - 1}] more below $hold_floor ps"
      continue
    }
    foreach cell $cells {
      lassign $cell inst old twin
      dict set swapped [$inst getName] [$twin getName]
    }
    puts "ECO: setup at $endpoint [format %.1f $slack_pre] to [format %.1f $slack_post] ps,\
      [llength $cells] cells to SLVT"
  }
  report_state "after setup swaps"
}

# A swap changes the cell's delay, so it must not cost the block its setup or
# hold.
foreach {side before} [list max $setup_before min $hold_before] {
  set after [sta::worst_slack_cmd $side]
  if {$after < 0 && $after < $before} {
    error "ECO: the swaps take the worst $side slack from [expr {$before * 1e12}] to [expr {$after * 1e12}] ps"
  }
}

set changes [open $::env(RESULTS_DIR)/5_4_eco_changes.tcl w]
dict for {name master} $swapped {
  puts "ECO swap $name to $master"
  puts $changes [list swap_master $name $master]
}
close $changes

# AFTER
report_state after
report_check_types -max_slew -max_capacitance -violators -digits 1
