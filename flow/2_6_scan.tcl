# Scan flop swap
source flow/common.tcl
load_stage
set block [ord::get_db_block]
set db [ord::get_db]

# Find the scan enable net
set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  error "scan: no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

# Swap every DFFHQN for the SDFH of its size and Vt, reset synchronizer aside.
# SDFH has two more pins than DFFHQN, so the instance is made anew under its own name.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQN(x[0-9])_ASAP7_75t_(L|SL)$} $master_name -> size vt]} continue
  set name [$inst getName]
  if {[string match u_core_reset.* $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFH${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "scan: no SDFH$size for $master_name"
  }
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $enable_net
  incr swapped
}
puts "scan: $swapped flops swapped to SDFH, $kept reset synchronizer flops kept"

save_stage
