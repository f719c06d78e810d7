set corner $::env(TARGETS_CORNER)

# LIBRARIES AND DATABASE
if {$corner ne ""} {
  suppress_message STA 1212
  foreach library $::env(TARGETS_LIBS) {
    read_liberty $library
  }
}
read_db $::env(TARGETS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# AREA AND FLAVOURS
# Tap, fill and decap cells are left out of both counts.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
array set flavours {L 0 SL 0 R 0 other 0}
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    incr skipped
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {_ASAP7_75t_(L|SL|R)$} $name -> flavour]} {
    incr flavours($flavour)
  } else {
    incr flavours(other)
  }
}
puts [format "TARGETS area core %.3f cells %.3f macros %.3f" $core_area $cell_area $macro_area]
puts "TARGETS flavours L $flavours(L) SL $flavours(SL) R $flavours(R) other $flavours(other) skipped $skipped"

if {$corner eq ""} {
  exit
}

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(TARGETS_SDC)

# PARASITICS
set spef $::env(TARGETS_SPEF)
if {$spef ne ""} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  read_spef $spef
  sta::set_path_divider /
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}
report_parasitic_annotation

# CLOCK TREE
# Without a tree the registers hang on the clock port's own net.
foreach clock {core_clk ring_clk} {
  set direct 0
  set net [[$block findBTerm $clock] getNet]
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[string match SDFH* [$master getName]] || [$master isBlock]} {
      incr direct
    }
  }
  puts "TARGETS tree $clock $direct"
}

# CLOCK PINS
set pins [open $::env(TARGETS_PINS) w]
foreach clock {core_clk ring_clk} {
  foreach pin [get_pins -of_objects [all_registers -clock $clock] -filter "is_register_clock"] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max]
    puts $pins "$clock $cell [get_full_name $pin] $arrival $slew"
  }
}

# A macro clock pin that no clock reaches is listed with no arrival.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [get_pins [$inst getName]/clk]
  if {[llength [get_property $pin clocks]] == 0} {
    puts $pins "none [[$inst getMaster] getName] [$inst getName]/clk none none"
  }
}
close $pins
puts "TARGETS pins written"
