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

# scan_en is constant in functional mode. Sign-off's shift constraints leave
# it free and time it at the shift rate, 10 ns, against each clock that it
# reaches. Here, at the functional period with the tree's latency in its input
# delay, its setup is left out from here on, and its hold stays timed.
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

# LEAF BUFFER SIZE
# The tree builder takes its leaf cell only for its own sink clusters. The
# branches that it splits near the registers keep BUFx16f, which in r17
# drove 25 clock pins and 19 fF of wire at most. Every buffer that drives
# registers alone becomes CLOCK_LEAF_BUFFER, except below the accumulator's
# entry gates, whose leaves keep CLOCK_LEAF_BUFFER_ACCUM. In r19 five BUFx6f
# leaves there reached 63 to 85 ps of clock-pin slew at TT against sign-off's
# 60 ps, while no other leaf passed 53 ps. Where CLOCK_LEAF_WIDE_SPAN is set,
# a leaf whose registers span more than that (um, half-perimeter) keeps
# CLOCK_LEAF_BUFFER_ACCUM as well.
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]
set accum_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER_ACCUM)]
set resized 0
set accum_leaves 0
set wide_leaves 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set registers 0
  set accum 0
  set others 0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set load [$iterm getInst]
    if {[string match SDFH* [[$load getMaster] getName]]} {
      incr registers
      if {[string match u_accum.g_entry* [$load getName]]} {
        incr accum
      }
      lassign [$load getLocation] x y
      lappend xs $x
      lappend ys $y
    } else {
      incr others
    }
  }
  if {$registers == 0 || $others > 0} {
    continue
  }
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
  if {$accum * 2 > $registers} {
    set master $accum_master
    incr accum_leaves
  } elseif {[info exists ::env(CLOCK_LEAF_WIDE_SPAN)] && $span > $::env(CLOCK_LEAF_WIDE_SPAN)} {
    set master $accum_master
    incr wide_leaves
  } else {
    set master $leaf_master
  }
  if {[$driver getMaster] ne $master} {
    $driver swapMaster $master
    incr resized
  }
}
puts "leaf buffers below the accumulator's entry gates: $accum_leaves"
puts "leaf buffers of wide leaves: $wide_leaves"
puts "clock buffers resized at the leaves: $resized"
detailed_placement
estimate_parasitics -placement

# FAR REGISTERS OF A LEAF
# In r28 a BUFx6f leaf held 19 registers round its buffer and six more 40 um
# away, and those six reached 95 ps of clock-pin slew at TT on a 125 um net.
# Where CLOCK_LEAF_FAR is set, the registers of a leaf that lie farther than
# that (um) from its buffer move to buffers of their own, one for each square
# of that size that holds some, of the same cell and fed from the same net, so
# they keep the leaf's level. Clock gates stay: moving them in r30 loaded the
# upper levels, and 105 registers arrived later than 350 ps.
if {[info exists ::env(CLOCK_LEAF_FAR)]} {
  set limit [expr {round($::env(CLOCK_LEAF_FAR) * [$block getDbUnitsPerMicron])}]
  set splits {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [clock_driver $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set squares [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] || ![string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {abs($x - $driver_x) + abs($y - $driver_y) > $limit} {
        dict lappend squares "[expr {$x / $limit}] [expr {$y / $limit}]" $iterm
      }
    }
    dict for {square far} $squares {
      lappend splits [list $driver $far]
    }
  }

  set moved_registers 0
  set index 0
  foreach split $splits {
    lassign $split driver far
    set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_far_$index]
    set output [odb::dbNet_create $block clknet_far_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect [[$driver findITerm A] getNet]
    [$buffer findITerm Y] connect $output
    set xs {}
    set ys {}
    foreach iterm $far {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
      $iterm disconnect
      $iterm connect $output
      incr moved_registers
    }
    $buffer setLocation [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] \
      [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    $buffer setPlacementStatus PLACED
    incr index
  }
  puts "far registers on a leaf buffer of their own: $moved_registers, on [llength $splits] new buffers"
  detailed_placement
  estimate_parasitics -placement
}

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
# The chains were stitched in strips before the tree existed. In r17 each of
# the 40 chains crossed about 60 leaf nets, 2,446 shift hops joined two
# leaves, and 2,779 hold buffers sat on the scan inputs. The registers between
# each chain's first and last one are now dealt out again by leaf: leaves in
# order of their centre from west to east, whole leaves to a chain, so that a
# chain keeps to the strip of its old first and last register. Inside a chain
# the leaves follow from the latest clock arrival to the earliest, so that a
# hop between leaves never captures later than it launches, and the registers
# of a leaf follow their nearest neighbour. The first and last register of
# each chain stay, so the scan ports keep their nets and no chain ends on a
# synchronizer's first stage.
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

# The register of a group nearest to a point
proc nearest_register {members x y} {
  set best ""
  set best_distance ""
  foreach member $members {
    lassign $member register member_x member_y
    set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $member
      set best_distance $distance
    }
  }
  return $best
}

set chains {}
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
  lappend chains $chain
}

set ring_first [expr {[llength $chains] - $::env(SCAN_RING_CHAINS)}]
set restitched {}
foreach {first last} [list 0 [expr {$ring_first - 1}] $ring_first [expr {[llength $chains] - 1}]] {
  # Leaves of the chains' inner registers
  set leaves {}
  set total 0
  foreach chain [lrange $chains $first $last] {
    foreach register [lrange $chain 1 end-1] {
      lassign [$register getLocation] x y
      dict lappend leaves [[[$register findITerm CLK] getNet] getName] [list $register $x $y]
      incr total
    }
  }
  set order {}
  dict for {leaf members} $leaves {
    set xs [lmap member $members {lindex $member 1}]
    set ys [lmap member $members {lindex $member 2}]
    set arrival [slow_arrival [[lindex $members 0 0] getName]/CLK max]
    lappend order [list $leaf [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}] $arrival]
  }

  # Whole leaves to each chain, west to east
  set count [expr {$last - $first + 1}]
  set target [expr {double($total) / $count}]
  set placed 0
  set chain_leaves [lrepeat $count {}]
  foreach entry [lsort -real -index 1 $order] {
    set size [llength [dict get $leaves [lindex $entry 0]]]
    set slot [expr {min($count - 1, int(($placed + $size / 2.0) / $target))}]
    lset chain_leaves $slot [concat [lindex $chain_leaves $slot] [list $entry]]
    incr placed $size
  }

  # Leaves from the latest arrival, registers by nearest neighbour
  for {set slot 0} {$slot < $count} {incr slot} {
    set chain [lindex $chains [expr {$first + $slot}]]
    set head [lindex $chain 0]
    set tail [lindex $chain end]
    set sequence [list $head]
    lassign [$head getLocation] x y
    foreach entry [lsort -real -decreasing -index 2 [lindex $chain_leaves $slot]] {
      set members [dict get $leaves [lindex $entry 0]]
      while {[llength $members]} {
        set next [nearest_register $members $x $y]
        lappend sequence [lindex $next 0]
        lassign [lrange $next 1 2] x y
        set members [lsearch -all -inline -not -exact $members $next]
      }
    }
    lappend sequence $tail
    if {[llength $sequence] > $::env(SCAN_CHAIN_MAX)} {
      error "scan chain [expr {$first + $slot}]: [llength $sequence] registers after restitching"
    }
    lappend restitched $sequence
  }
}

set crossings 0
foreach sequence $restitched {
  for {set position 1} {$position < [llength $sequence]} {incr position} {
    set register [lindex $sequence $position]
    set previous [lindex $sequence [expr {$position - 1}]]
    set shift_in [$register findITerm SI]
    set old_net [$shift_in getNet]
    set new_net [[$previous findITerm QN] getNet]
    if {$old_net ne $new_net} {
      $shift_in disconnect
      $shift_in connect $new_net
      remove_unloaded_buffers $old_net
    }
    if {[[$register findITerm CLK] getNet] ne [[$previous findITerm CLK] getNet]} {
      incr crossings
    }
  }
}
puts "scan chains restitched by clock leaf: [llength $restitched], lengths\
  [lsort -integer -unique [lmap sequence $restitched {llength $sequence}]], hops between leaves: $crossings"
estimate_parasitics -placement

# CLOCK GATE LEAVES
# In r29 a BUFx6f near the root fed nine clock gates across 238 um, at up to
# 114 ps, and the registers below one of them reached 62 ps. Where
# CLOCK_GATE_LEAF_SPAN is set, a buffer that drives clock gates alone, spread
# over more than that (um, half-perimeter), becomes CLOCK_LEAF_BUFFER_ACCUM.
if {[info exists ::env(CLOCK_GATE_LEAF_SPAN)]} {
  set gate_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER_ACCUM)]
  set gate_leaves 0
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
    set others 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match ICG* [[$load getMaster] getName]]} {
        lassign [$load getLocation] x y
        lappend xs $x
        lappend ys $y
      } else {
        incr others
      }
    }
    if {$others > 0 || [llength $xs] == 0} {
      continue
    }
    set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / 1000.0}]
    if {$span > $::env(CLOCK_GATE_LEAF_SPAN) && [$driver getMaster] ne $gate_master} {
      $driver swapMaster $gate_master
      incr gate_leaves
    }
  }
  puts "buffers of clock gates alone resized: $gate_leaves"
  detailed_placement
  estimate_parasitics -placement
}

# REPAIR
# Hold margins follow the path class. On r17's routed layout, hold at FF on
# placement estimates read better than extracted by at most 3.1 ps for 99%
# of shift paths within one leaf net, 7.5 ps for 95% of other shift paths,
# 10.0 ps for 95% of register inputs and 11.3 ps for 95% of SRAM inputs,
# but up to 32 ps on scan_in paths. Ports and SRAM inputs are repaired to
# PORT_HOLD_MARGIN, paths between registers to HOLD_SLACK_MARGIN and shift
# paths within one leaf to 5 ps. Global routing repairs again.
source $::env(SCRB_FLOW)/shift_pairs.tcl
estimate_parasitics -placement
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns 100 -verbose
allow_hold_cells
set register_pins [register_only_pins]
puts "register inputs that no port reaches: [llength $register_pins]"
set_false_path -hold -to $register_pins
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(PORT_HOLD_MARGIN) -verbose
unset_path_exceptions -hold -to $register_pins
set shift_pins [same_leaf_shift_pins]
puts "shift paths within one leaf net: [llength $shift_pins]"
set_false_path -hold -to $shift_pins
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
unset_path_exceptions -hold -to $shift_pins
repair_timing -hold -setup_margin $::env(SETUP_SLACK_MARGIN) -hold_margin 5 -verbose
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
