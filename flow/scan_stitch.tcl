set block [ord::get_db_block]
set chain_limit $::env(SCAN_CHAIN_MAX)
set ring_chains $::env(SCAN_RING_CHAINS)

# The clock port behind a register, through clock gates and buffers
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set source NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set source [$iterm getInst]
      }
    }
    if {$source eq "NULL"} {
      break
    }
    set input [$source findITerm CLK]
    if {$input eq "NULL"} {
      set input [$source findITerm A]
    }
    if {$input eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  error "no clock port found for [$inst getName]"
}

# A synchronizer's first stage samples a register of the other clock, through
# a few gates and buffers (its reset, say)
proc first_stage {inst domain} {
  global clock_of
  set nets [list [[$inst findITerm D] getNet]]
  for {set level 0} {$level < 6} {incr level} {
    set inputs {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set source [$iterm getInst]
        if {[info exists clock_of($source)]} {
          if {$clock_of($source) ne $domain} {
            return 1
          }
          continue
        }
        foreach input [$source getITerms] {
          if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
            lappend inputs [$input getNet]
          }
        }
      }
    }
    set nets $inputs
  }
  return 0
}

# REGISTERS BY CLOCK
global clock_of
array unset clock_of
set flops(core_clk) {}
set flops(ring_clk) {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set domain [clock_port $inst]
    set clock_of($inst) $domain
    lassign [$inst getLocation] x y
    lappend flops($domain) [list $inst $x $y]
  }
}

set ports 0
while {[$block findBTerm "scan_in\[$ports\]"] ne "NULL"} {
  incr ports
}
set core_chains [expr {$ports - $ring_chains}]
foreach {domain count} [list core_clk $core_chains ring_clk $ring_chains] {
  set needed [expr {([llength $flops($domain)] + $chain_limit - 1) / $chain_limit}]
  if {$needed > $count} {
    error "$domain has [llength $flops($domain)] registers, which need $needed chains of $chain_limit, not $count"
  }
}

# CHAINS BY LOCATION
# Each domain is cut into vertical strips of equal register count, one strip
# a chain. A chain climbs the west half of its strip and comes down the east
# half, so both of its ends lie near the scan pins on the south edge.
set chains {}
foreach {domain count} [list core_clk $core_chains ring_clk $ring_chains] {
  set sorted [lsort -integer -index 1 $flops($domain)]
  set total [llength $sorted]
  for {set strip_index 0} {$strip_index < $count} {incr strip_index} {
    set start [expr {$strip_index * $total / $count}]
    set end [expr {($strip_index + 1) * $total / $count - 1}]
    set strip [lrange $sorted $start $end]
    set half [expr {[llength $strip] / 2}]
    set climb [lsort -integer -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set descent [lsort -integer -decreasing -index 2 [lrange $strip $half end]]
    set chain {}
    foreach entry [concat $climb $descent] {
      lappend chain [lindex $entry 0]
    }

    # A chain must not end on a synchronizer's first stage, so the last
    # register that is not one moves to the end.
    set keep [expr {[llength $chain] - 1}]
    while {$keep > 0 && [first_stage [lindex $chain $keep] $domain]} {
      incr keep -1
    }
    set chain [concat [lreplace $chain $keep $keep] [list [lindex $chain $keep]]]
    lappend chains $chain
  }
}

# STITCHING
set index 0
foreach chain $chains {
  if {![llength $chain]} {
    incr index
    continue
  }
  set scan_in [$block findBTerm "scan_in\[$index\]"]
  set scan_out [$block findBTerm "scan_out\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }
  foreach inst $chain {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$old ne "NULL" && [llength [$old getBTerms]] == 0} {
    set loads 0
    foreach iterm [$old getITerms] {
      if {![$iterm isOutputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      foreach iterm [$old getITerms] {
        odb::dbInst_destroy [$iterm getInst]
      }
      odb::dbNet_destroy $old
    }
  }
  puts "Scan chain $index: [llength $chain] registers on $clock_of([lindex $chain 0])"
  incr index
}
