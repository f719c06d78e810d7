set layout $::env(LAYOUT)
set signoff_dir $::env(SIGNOFF_DIR)
set out $::env(OUT)
set library_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

foreach path [list $layout $signoff_dir/parasitics/TT.spef $signoff_dir/activity/activity.tcl \
                $signoff_dir/power/ports.sdc $signoff_dir/power/macro0.lib] {
  if {![file readable $path]} {
    puts "breakdown_power: missing input $path"
    exit 1
  }
}

# LIBRARIES
# The TT corner and sign-off's own SRAM view, as in sign-off's power run
foreach group {AO INVBUF OA SEQ SIMPLE} {
  foreach flavour {RVT LVT SLVT} {
    set library [lindex [glob -nocomplain $library_dir/asap7sc7p5t_${group}_${flavour}_TT_nldm_*.lib*] 0]
    if {$library eq ""} {
      puts "breakdown_power: no TT library for $group $flavour in $library_dir"
      exit 1
    }
    read_liberty $library
  }
}
read_liberty $signoff_dir/power/macro0.lib

# LAYOUT AND PARASITICS
read_db $layout
set spef $signoff_dir/parasitics/TT.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set_cmd_units -time ns -capacitance pF -resistance kOhm
source $signoff_dir/power/ports.sdc

# WORKLOAD ACTIVITY
# The activity file fills sign-off's own array, keyed by pin name.
namespace eval ::so {}
source $signoff_dir/activity/activity.tcl

proc plain_name {object} {
  string map {\\ {}} [get_full_name $object]
}

set registers {}
foreach instance [sta::network_leaf_instances] {
  if {[string match SDFH* [get_property $instance ref_name]]} {
    lappend registers $instance
  }
}
if {[llength $registers] == 0} {
  puts "breakdown_power: no registers in $layout"
  exit 1
}

set table [open $out/register_power.tsv w]
puts $table "instance\tcell\tworkload_internal_w\tworkload_switching_w\tworkload_leakage_w\tclock_internal_w\tclock_switching_w\tclock_leakage_w"
set workload [dict create]
foreach instance $registers {
  dict set workload $instance [sta::instance_power $instance [sta::cmd_scene]]
}

puts "breakdown_power: register power on the workload done"
flush stdout

# CLOCK ACTIVITY ONLY
# Every pin off the clock network keeps its static probability and gets no
# toggles, so that a register's internal power is what its clock pin costs.
set clock_cells {clkbuf_* clkload* delaybuf_* sram_clock_*}
set kept 0
set zeroed 0
foreach pin [get_pins -hierarchical *] {
  if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
  set instance [$pin instance]
  set name [plain_name $instance]
  set cell [get_property $instance ref_name]
  set on_clock [string match ICG* $cell]
  foreach pattern $clock_cells {
    if {[string match $pattern $name]} { set on_clock 1 }
  }
  if {[string match SDFH* $cell] && [get_property $pin lib_pin_name] eq "CLK"} {
    set on_clock 1
  }
  if {$on_clock} {
    incr kept
    continue
  }
  set key [string map {\\ {} / .} [get_full_name $pin]]
  if {![info exists ::so::activity($key)]} {
    puts "breakdown_power: no workload activity for pin $key"
    exit 1
  }
  sta::set_power_pin_activity $pin 0 [lindex $::so::activity($key) 1]
  incr zeroed
}
foreach port [get_ports *] {
  if {[get_full_name $port] in {core_clk ring_clk}} continue
  if {[get_property $port direction] ne "input"} continue
  set key [get_full_name $port]
  if {![info exists ::so::activity($key)]} {
    puts "breakdown_power: no workload activity for port $key"
    exit 1
  }
  sta::set_power_input_port_activity $port 0 [lindex $::so::activity($key) 1]
}

foreach instance $registers {
  set clock_only [sta::instance_power $instance [sta::cmd_scene]]
  puts $table [join [list [plain_name $instance] [get_property $instance ref_name] \
    {*}[lrange [dict get $workload $instance] 0 2] {*}[lrange $clock_only 0 2]] \t]
}
close $table
puts "breakdown_power: [llength $registers] registers, $kept clock pins kept, $zeroed pins set to no toggles"
