read_db $::env(VIEWS_ODB)

# ABSTRACT
# Every layer that the block uses is obstructed over the whole outline. The
# supply pins are the M8 and M9 straps. flow/views/abstract_lef.py checks
# both, keeps the obstructions of M1 to M7 only and opens a window round
# each signal pin.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_ABSTRACT)

# NETLISTS
# Fill, decap and tap cells are physical only (CORE SPACER and CORE WELLTAP).
# The functional netlist leaves them out, and the physical one keeps them with
# the supply connections.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_NETLIST)
write_verilog -include_pwr_gnd $::env(VIEWS_PHYSICAL)
