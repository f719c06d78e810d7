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
