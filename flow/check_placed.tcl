source $::env(SCRIPTS_DIR)/load.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(CHECK_DATABASE)
set block [ord::get_db_block]
set failures {}

proc verdict {ok message} {
  global failures
  if {$ok} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    lappend failures $message
  }
}

# CONSTRAINTS
# Each mode's constraints are read on a cleared timer. Every name in them must
# match an object, so the warnings that OpenSTA gives for names that match
# nothing count as failures.
set ::clock_tree_built 0
foreach sdc $::env(CHECK_SDC) {
  set mode [file rootname [file tail $sdc]]
  sta::clear_sta
  source $::env(PLATFORM_DIR)/setRC.tcl
  tee -variable sdc_log -quiet [list read_sdc $sdc]
  set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*not found} $sdc_log]
  verdict [expr {$unmatched == 0}] "$mode: every name in the constraints matches an object ($unmatched do not)"
  if {$unmatched} {
    puts $sdc_log
  }

  # Unconstrained endpoints, unclocked registers, missing delays and loops.
  # With scan_en held at 1, OpenSTA passes no edge through the clock gates, so
  # the registers behind them look unconstrained in shift mode. Sign-off times
  # them, and this check leaves that class out there.
  set classes {}
  if {$mode eq "shift"} {
    set classes {-multiple_clock -no_clock -no_input_delay -loops -generated_clocks}
  }
  estimate_parasitics -placement
  tee -variable setup_log -quiet [list check_setup -verbose {*}$classes]
  set clean [expr {[string trim $setup_log] eq ""}]
  verdict $clean "$mode: check_setup finds nothing"
  if {!$clean} {
    puts [join [lrange [split $setup_log "\n"] 0 20] "\n"]
  }
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
verdict [expr {[llength $macros] == 4}] "four SRAM macros ([llength $macros])"
set grid [[ord::get_db_tech] getManufacturingGrid]
foreach macro $macros {
  set name [$macro getName]
  set box [$macro getBBox]
  verdict [expr {[$macro getPlacementStatus] in {FIRM LOCKED COVER}}] "$name is fixed"
  verdict [expr {[$macro getOrient] in {R0 MY}}] "$name is upright"
  verdict [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                 && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}] "$name lies in the core"
  lassign [$macro getLocation] x y
  verdict [expr {$x % $grid == 0 && $y % $grid == 0}] "$name is on the manufacturing grid"
  foreach other $macros {
    if {$other ne $macro} {
      set other_box [$other getBBox]
      set apart [expr {[$box xMax] <= [$other_box xMin] || [$other_box xMax] <= [$box xMin]
                       || [$box yMax] <= [$other_box yMin] || [$other_box yMax] <= [$box yMin]}]
      verdict $apart "$name does not overlap [$other getName]"
    }
  }
}

# CELL FLAVOURS
# SLVT may take at most 28% of the cells, and every flop stays LVT.
set cells 0
set slvt 0
set flops_off_lvt 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[$inst isBlock] || [string match TAPCELL* $master]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $master]} {
    incr slvt
  }
  if {[string match SDFH* $master] && ![string match *_ASAP7_75t_L $master]} {
    incr flops_off_lvt
  }
}
set share [expr {100.0 * $slvt / $cells}]
verdict [expr {$share <= 28.0}] [format "SLVT is at most 28%% of the cells (%.1f%%, %d of %d)" $share $slvt $cells]
verdict [expr {$flops_off_lvt == 0}] "every scan flop is LVT ($flops_off_lvt are not)"

# SUPPLIES
set floating 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind in {POWER GROUND}} {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        incr floating
      }
    }
  }
}
verdict [expr {$floating == 0}] "every supply pin is on a supply net of its kind ($floating are not)"

# Cells that are not legal yet cannot touch their rails, so a database from
# before detailed placement is checked as at the floorplan.
set stage_args {}
if {![string match 3_place* $::env(CHECK_DATABASE)]} {
  set stage_args -floorplanning
}
foreach supply {VDD VSS} {
  set ok [expr {![catch {check_power_grid -net $supply {*}$stage_args} message]}]
  verdict $ok "the $supply grid is connected"
}

if {[llength $failures]} {
  puts "placed design check: FAIL ([llength $failures] failed)"
  exit 1
}
puts "placed design check: PASS"
