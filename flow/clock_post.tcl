set block [ord::get_db_block]

# Latest or earliest clock arrival at a pin at the slow corner, in ps
proc slow_arrival {pin_name side} {
  sta::worst_slack_cmd max
  set vertex [lindex [[sta::get_port_pin_error pin $pin_name] vertices] 0]
  set arrival ""
  set paths [$vertex path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ slow } [$path tag]]} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {$arrival eq "" || ($side eq "max" ? $time > $arrival : $time < $arrival)} {
      set arrival $time
    }
  }
  $paths finish
  return $arrival
}

# Registers that drive an instance's inputs, through at most a few gates
proc driving_registers {inst depth} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach source [$net getITerms] {
      if {![$source isOutputSignal]} {
        continue
      }
      set driver [$source getInst]
      if {[string match SDFH* [[$driver getMaster] getName]]} {
        lappend found $driver
      } elseif {$depth > 0} {
        lappend found {*}[driving_registers $driver [expr {$depth - 1}]]
      }
    }
  }
  return [lsort -unique $found]
}

# The cell that drives a net
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# TIMING WITH THE TREE
# Port budgets count from the tree's mean arrival, so the constraints are read
# again once it exists.
set ::clock_tree_built 1
source $::env(SCRB_FLOW_SDC)

# scan_en is constant in functional mode, and the shift constraints time it
# at 10 ns at sign-off. With the tree's latency in its input delay, its setup
# at the functional period failed by 90 ps into the clock gates and by 190 ps
# into the ring_clk registers, where the crossing bound applies. Its setup is
# left out from here on, and its hold stays timed.
set_false_path -setup -from [get_ports scan_en]

# LEAF BUFFERS BESIDE THEIR REGISTERS
# Below a clock gate, the tree builder leaves some leaf buffers by the gate,
# up to 90 um from their registers and across an SRAM. The router keeps only
# the upper levels on M5 to M7, so such a leaf net detoured round the SRAM on
# M3 and M4 and reached 145 ps of slew at TT. These buffers, with the tree
# builder's dummy loads on their nets, move to the centre of their registers,
# and the long wire is left to the level above.
set moved 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set xs {}
  set ys {}
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match SDFH* [[$load getMaster] getName]]} {
      lassign [$load getLocation] x y
      lappend xs $x
      lappend ys $y
    } elseif {[string match clkload* [$load getName]]} {
      lappend loads $load
    }
  }
  if {[llength $xs] == 0} {
    continue
  }
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  lassign [$driver getLocation] driver_x driver_y
  if {abs($x - $driver_x) + abs($y - $driver_y) < 20000} {
    continue
  }
  foreach inst [list $driver {*}$loads] {
    $inst setLocation $x $y
  }
  incr moved
}
puts "leaf buffers moved to their registers: $moved"
detailed_placement
estimate_parasitics -placement

# DELAY BUFFERS
# The tree builder balances the gated branches against the register tree with
# delay buffers, and overshoots: in r2, 157 registers behind clock gates
# arrived up to 360 ps at SS, three delay buffers (113 ps) after the port.
# While a register arrives later than 315 ps, the delay buffer nearest to it
# on its clock path is taken out. The limit leaves room for r2's growth from
# these estimates to sign-off (337.5 to 343.6 ps at the latest register) and
# for the 5% late derate under the 350 ps insertion target.
set late_limit 315.0
for {set round 0} {$round < 4} {incr round} {
  set late 0
  set buffers {}
  foreach pin [sta::all_registers -clock_pins] {
    if {[$pin net] eq "NULL"} {
      continue
    }
    set name [get_full_name $pin]
    if {[slow_arrival $name max] <= $late_limit} {
      continue
    }
    incr late
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL"} {
      set driver [clock_driver $net]
      if {$driver eq "NULL"} {
        break
      }
      if {[string match delaybuf_* [$driver getName]]} {
        dict set buffers [$driver getName] $driver
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  puts "round $round: $late registers later than $late_limit ps, [dict size $buffers] delay buffers to remove"
  if {[dict size $buffers] == 0} {
    break
  }
  dict for {name buffer} $buffers {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output
  }
  estimate_parasitics -placement
}

# SRAM CLOCK LEAVES
# Each SRAM clock pin hangs on a buffer of its own, fed from the tree level
# above its request registers' leaf buffer. The buffer stands beside the
# driver of the net that feeds it, so that the long wire to the SRAM loads the
# new buffer and not the tree above the registers. Where the SRAM clock comes
# later than the mean launch of its request registers, the buffer moves one
# level up, so that the SRAM samples slightly before them, which eases the
# 50 ps SRAM hold.
set leaf_cell [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set sram [$inst getName]
  set registers [driving_registers $inst 3]
  set leaves {}
  foreach register $registers {
    dict incr leaves [[[$register findITerm CLK] getNet] getName]
  }
  set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
  set feed [[[clock_driver [$block findNet $leaf]] findITerm A] getNet]

  set pin [$inst findITerm clk]
  $pin connect $feed
  estimate_parasitics -placement
  lassign [[clock_driver $feed] getLocation] x y
  set name [string map {u_syndrome. "" .u_mem ""} $sram]
  insert_buffer -buffer_cell [$leaf_cell getName] -load_pins [get_pins $sram/clk] \
    -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
    -buffer_name sram_clock_$name -net_name sram_clock_$name
  set buffer [clock_driver [$pin getNet]]

  set launch {}
  foreach register $registers {
    lappend launch [slow_arrival [$register getName]/CLK max]
  }
  set launch [expr {[tcl::mathop::+ {*}$launch] / [llength $launch]}]
  for {set level 0} {$level < 4} {incr level} {
    estimate_parasitics -placement
    set sample [slow_arrival $sram/clk max]
    puts [format "%s: clock %.1f ps, request registers %.1f ps on average (%d registers, fed from %s)" \
      $sram $sample $launch [llength $registers] [$feed getName]]
    if {$sample <= $launch} {
      break
    }
    set upper [clock_driver $feed]
    if {$upper eq "NULL" || [$upper findITerm A] eq "NULL"} {
      break
    }
    set feed [[$upper findITerm A] getNet]
    [$buffer findITerm A] disconnect
    [$buffer findITerm A] connect $feed
    set driver [clock_driver $feed]
    if {$driver ne "NULL"} {
      $buffer setLocation {*}[$driver getLocation]
    }
  }
}

# SCAN CHAINS BY CLOCK LEAF
# The chains were stitched by location before the tree existed, so neighbours
# on a chain often hang on different leaf buffers, and the shift path between
# them needed hold buffers (9,365 in r2). Inside each chain the registers are
# now grouped by the net that clocks them, groups in order of their mean
# height, climbing and descending in turn, so that a shift path crosses
# leaves only between groups. Each
# chain keeps its registers, its first register and its last one, which is
# never a synchronizer's first stage.
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[[$iterm getMTerm] getName] eq "SI" && [string match SDFH* $master]} {
      return $inst
    }
    if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
      set next [scan_successor [[$inst findITerm Y] getNet]]
      if {$next ne "NULL"} {
        return $next
      }
    }
  }
  return NULL
}

proc remove_unloaded_buffers {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set driver NULL
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $input
  }
}

set reordered 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set chain {}
  set register [scan_successor [[$block findBTerm "scan_in\[$index\]"] getNet]]
  while {$register ne "NULL" && [llength $chain] <= $::env(SCAN_CHAIN_MAX)} {
    lappend chain $register
    set register [scan_successor [[$register findITerm QN] getNet]]
  }
  if {[llength $chain] < 4 || [llength $chain] > $::env(SCAN_CHAIN_MAX)} {
    error "scan chain $index: [llength $chain] registers found from scan_in\[$index\]"
  }

  set groups {}
  foreach register [lrange $chain 1 end-1] {
    lassign [$register getLocation] x y
    dict lappend groups [[[$register findITerm CLK] getNet] getName] [list $register $y]
  }
  set ordered {}
  dict for {leaf members} $groups {
    set heights [lmap member $members {lindex $member 1}]
    lappend ordered [list [expr {[tcl::mathop::+ {*}$heights] / double([llength $heights])}] \
      [lmap member [lsort -integer -index 1 $members] {lindex $member 0}]]
  }
  set order [list [lindex $chain 0]]
  set rising 1
  foreach group [lsort -real -index 0 $ordered] {
    set members [lindex $group 1]
    lappend order {*}[expr {$rising ? $members : [lreverse $members]}]
    set rising [expr {!$rising}]
  }
  lappend order [lindex $chain end]

  for {set position 1} {$position < [llength $order] - 1} {incr position} {
    set shift_in [[lindex $order $position] findITerm SI]
    set old_net [$shift_in getNet]
    $shift_in disconnect
    $shift_in connect [[[lindex $order [expr {$position - 1}]] findITerm QN] getNet]
    remove_unloaded_buffers $old_net
  }
  set shift_in [[lindex $order end] findITerm SI]
  set old_net [$shift_in getNet]
  $shift_in disconnect
  $shift_in connect [[[lindex $order end-1] findITerm QN] getNet]
  remove_unloaded_buffers $old_net
  puts "scan chain $index: [llength $order] registers in [dict size $groups] clock groups"
  incr reordered
}
puts "scan chains regrouped by clock leaf: $reordered"

# REPAIR
# The hold margin covers what routing changes, and most of that is in the
# clock nets and long data wires. A shift path between neighbours on one leaf
# net is repaired to 5 ps, and every other path to HOLD_SLACK_MARGIN. With
# 20 ps everywhere, 2,495 such shift paths needed buffers on estimates of
# r4's tree, for slack that they mostly had already.
source $::env(SCRB_FLOW)/shift_pairs.tcl
estimate_parasitics -placement
repair_timing -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin 5 -repair_tns 100 -verbose
set shift_pins [same_leaf_shift_pins]
puts "shift paths within one leaf net: [llength $shift_pins]"
set_false_path -hold -to $shift_pins
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_path_exceptions -hold -to $shift_pins
detailed_placement
check_placement -verbose
global_connect

# ROOT NETS
# The nets of both trees that drive no register, from the ports down to the
# leaf buffers and the clock gates, get double spacing. The tree was built
# without a rule of its own, which would stop repair_timing (ODB-0445). Double
# width is left out, because the kit's width table allows no wire between one
# and five times the minimum width, and the router left 2,500 RECTONLY markers
# on such wires after seven passes.
create_ndr -name clock_root -spacing {M2:M7 *2}
set root_nets {}
set level [list [[$block findBTerm core_clk] getNet] [[$block findBTerm ring_clk] getNet]]
while {[llength $level]} {
  set next {}
  foreach net $level {
    # The tree builder leaves some balancing buffers without a load
    if {$net eq "NULL"} {
      continue
    }
    set trunk 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match {BUF*} [[$load getMaster] getName]]} {
        lappend next [[$load findITerm Y] getNet]
      } elseif {[string match {ICG*} [[$load getMaster] getName]]} {
        lappend next [[$load findITerm GCLK] getNet]
      } else {
        set trunk 0
      }
    }
    if {$trunk} {
      lappend root_nets $net
    }
  }
  set level $next
}
foreach net $root_nets {
  assign_ndr -ndr clock_root -net [$net getName]
}
puts "clock_root rule on [llength $root_nets] nets"

estimate_parasitics -placement
source $::env(SCRB_FLOW)/report_clock.tcl
