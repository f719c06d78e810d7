set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]

# SCAN FLOP SWAP
# DFFHQN and SDFH both store the inverse of the data and drive only QN, so the
# functional logic is unchanged. SI is joined to the flop's own QN until the
# chains are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> size flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }

  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

# NO PLAIN FLOPS LEFT
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    puts "not a scan flop: [$inst getName] ($master_name)"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain registers have no scan flop"
}
puts "Swapped $swapped flops for scan flops"

# The swap deletes the instances that the constraints name, so the timer is
# cleared and the constraints are read again on the scan flops.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
