# CLOCK WIRES
# The tree is routed on M5 to M7, whose resistance is 19 ohm/um at most, and
# the platform's clock estimate of 51 ohm/um would make it slower than it is.
set_wire_rc -clock -layer M5

# SRAM CLOCK PINS
# The tree builder would put the four SRAMs on a macro tree of their own,
# balanced apart from the registers. Their clock pins are taken off the net
# here and get leaf buffers of their own after the tree (clock_post.tcl).
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isBlock]} {
    [$inst findITerm clk] disconnect
  }
}

# CLOCK GATES
# Synthesis maps every gate to ICGx1_ASAP7_75t_R, whose delay lies on every
# gated branch, and the gated branches set the insertion of the whole tree.
# The gates become LVT ICGx2, which the detailed placement after the tree
# legalizes.
set gate_cell [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster $gate_cell
  }
}
