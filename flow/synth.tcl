source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# GENERIC SYNTHESIS
set synth_args [concat $::env(SYNTH_ARGS) \
  -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -flatten -top $::env(DESIGN_NAME) -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete t:\$print

# Registers take the names of the signals they drive, so that the constraints
# and the equivalence check can find them.
renames -wire t:*DFF*
opt -purge

# CLOCK GATES
# Groups of enabled registers get an ICG. Its test enable is tied low by the
# pass and then joined to scan_en, so that shift mode opens every gate.
set kept_gates [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R]
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE \
  -min_net_size $::env(SYNTH_CLOCK_GATE_MIN_BITS)
foreach path [tee -q -s result.string select -list t:ICGx1_ASAP7_75t_R] {
  if {$path in $kept_gates} {
    continue
  }
  connect -port [lindex [split $path /] end] SE scan_en
}

# FLOPS
# Only the LVT sequential library is offered, so every flop is LVT.
dfflibmap -liberty $::env(DFF_LIB_FILE) {*}$lib_dont_use_args
opt
setundef -zero

# LOGIC
# ABC maps to LVT alone. SLVT is left to the timing repair in the physical
# flow, which swaps only the cells on failing paths.
set logic_dont_use $lib_dont_use_args
foreach flavour $::env(SYNTH_EXCLUDED_FLAVOURS) {
  lappend logic_dont_use -dont_use *_ASAP7_75t_$flavour
}
set abc_mapping [list -script $abc_script {*}$lib_args {*}$logic_dont_use \
  -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)]
abc {*}$abc_mapping

splitnets
opt_clean -purge
hilomap -singleton \
  -hicell {*}$::env(TIEHI_CELL_AND_PORT) \
  -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
