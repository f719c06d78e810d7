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
# Only the ABC step differs from the flow's synthesis. ABC receives a script
# file unchanged, so the delay target is written into a copy of the template.
proc abc_script_with_target {template target name} {
  set source [open $template r]
  set text [string map [list "{D}" "-D $target"] [read $source]]
  close $source
  set path $::env(OBJECTS_DIR)/$name.script
  set script [open $path w]
  puts -nonewline $script $text
  close $script
  return $path
}

proc dont_use_flavours {flavours} {
  set arguments $::lib_dont_use_args
  foreach flavour $flavours {
    lappend arguments -dont_use *_ASAP7_75t_$flavour
  }
  return $arguments
}

set abc_common [list {*}$lib_args -constr $::env(OBJECTS_DIR)/abc.constr]

# CONE
# The cone is traced backward from the named registers through the generic
# gates only, so it stops at every mapped flop and clock gate.
if {$::env(STUDY_CONE_SCRIPT) ne ""} {
  select -set cone n:$::env(STUDY_CONE_REGISTERS) %ci*:+\[A,B,C,D,S,T,Y\]
  tee -o $::env(REPORTS_DIR)/study_cone.txt select -count @cone t:\$_* %i
  set cone_script [abc_script_with_target $::env(STUDY_CONE_SCRIPT) \
    $::env(STUDY_CONE_TARGET_PS) abc_cone]
  abc -script $cone_script {*}$abc_common \
    {*}[dont_use_flavours $::env(STUDY_CONE_EXCLUDED_FLAVOURS)] \
    -D $::env(STUDY_CONE_TARGET_PS) @cone
  select -clear
}

# REST OF THE NETLIST
set logic_script [abc_script_with_target $::env(STUDY_SCRIPT) \
  $::env(STUDY_TARGET_PS) abc_logic]
abc -script $logic_script {*}$abc_common \
  {*}[dont_use_flavours $::env(SYNTH_EXCLUDED_FLAVOURS)] \
  -D $::env(STUDY_TARGET_PS)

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
