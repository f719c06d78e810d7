# Scan inputs fed straight from a register on the same leaf net as their own
# register. Both clock pins hang on one net and the data is one short hop, so
# these shift paths change little from placement to routing.
proc same_leaf_shift_pins {} {
  set pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set shift_in [$inst findITerm SI]
    set net [$shift_in getNet]
    if {$net eq "NULL"} {
      continue
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match SDFH* [[$driver getMaster] getName]]} {
      continue
    }
    if {[[$driver findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
      lappend pins [get_pins [$inst getName]/SI]
    }
  }
  return $pins
}

# Inputs of the registers and clock gates that no data input port reaches.
# Hold on these pins is one path class, and ports and SRAM inputs are the
# other. An exception from every register to every register input took
# 48 GB in the timer, so the class is named by endpoint alone.
proc register_only_pins {} {
  set block [ord::get_db_block]
  set reached {}
  set seen {}
  set nets {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] eq "INPUT" && [$bterm getName] ni {core_clk ring_clk scan_en}} {
      lappend nets [$bterm getNet]
    }
  }
  while {[llength $nets]} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match SDFH* $master] || [string match ICG* $master]} {
          dict set reached "[$inst getName]/[[$iterm getMTerm] getName]" 1
        } elseif {![$inst isBlock]} {
          foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
              lappend next [$output getNet]
            }
          }
        }
      }
    }
    set nets $next
  }
  set pins {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      set names {D SI SE}
    } elseif {[string match ICG* $master]} {
      set names {ENA}
    } else {
      continue
    }
    foreach name $names {
      if {![dict exists $reached "[$inst getName]/$name"]} {
        lappend pins [get_pins [$inst getName]/$name]
      }
    }
  }
  return $pins
}

# HOLD CELLS
# The platform bars every *xp* cell, the kit's delay cells among them. At FF
# HB4xp67 delays 34 ps in 0.102 um2 and BUFx2 13 ps in 0.073 um2, so hold
# repair may use the RVT delay cells.
proc allow_hold_cells {} {
  unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}]
}
