# Logic power of a stage's database on sign-off's workload at TT, for judging
# a change before routing. Wires are placement estimates, and pins that the
# workload's activity file does not name (cells added since its layout) get
# the timer's propagated activity, so the figure compares stages of one flow
# and is not a sign-off figure.
set database $::env(DATABASE)
set signoff_dir $::env(SIGNOFF_DIR)
foreach path [list $database $signoff_dir/activity/activity.tcl $signoff_dir/power/ports.sdc \
                $signoff_dir/power/macro0.lib] {
  if {![file readable $path]} {
    puts "stage_power: missing input $path"
    exit 1
  }
}

# LIBRARIES
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {RVT LVT SLVT} {
    set library [lindex [glob -nocomplain $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*] 0]
    if {$library eq ""} {
      puts "stage_power: no TT library for $group $flavour"
      exit 1
    }
    read_liberty $library
  }
}
read_liberty $signoff_dir/power/macro0.lib

# DATABASE AND ACTIVITY
read_db $database
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set_wire_rc -clock -layer M5
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc
foreach clock [all_clocks] { set_propagated_clock $clock }
estimate_parasitics -placement
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl

# POWER BY GROUP
set groups {}
set cells {}
foreach instance [sta::network_leaf_instances] {
  set name [string map {\\ {}} [get_full_name $instance]]
  set cell [get_property $instance ref_name]
  if {[string match fakeram* $cell]} {
    continue
  } elseif {[regexp {^(clkbuf|clkload|delaybuf|sram_clock)} $name] || [string match ICG* $cell]} {
    set group clock
  } elseif {[string match SDFH* $cell]} {
    set group registers
  } elseif {[string match hold* $name]} {
    set group hold
  } elseif {[regexp {^(input|output|place|wire|load_slew|rebuffer|split)} $name]} {
    set group buffers
  } else {
    set group logic
  }
  set power [sta::instance_power $instance [sta::cmd_scene]]
  dict incr cells $group
  for {set kind 0} {$kind < 4} {incr kind} {
    set key "$group,$kind"
    if {![dict exists $groups $key]} {
      dict set groups $key 0.0
    }
    dict set groups $key [expr {[dict get $groups $key] + [lindex $power $kind]}]
  }
}
set total 0.0
puts [format "%-10s %7s %9s %9s %9s %9s" group cells internal switching leakage total]
foreach group {clock registers logic hold buffers} {
  if {![dict exists $cells $group]} {
    continue
  }
  set values [lmap kind {0 1 2 3} {expr {[dict get $groups "$group,$kind"] * 1e3}}]
  set total [expr {$total + [lindex $values 3]}]
  puts [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f" $group [dict get $cells $group] {*}$values]
}
puts [format "logic power without SRAMs: %.3f mW" $total]
