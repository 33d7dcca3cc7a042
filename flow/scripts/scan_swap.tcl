set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# rising-edge flops to their scan twins
# the platform's scan flops have no asynchronous reset, so a flop with one
# (the reset synchronizer) keeps its master and stays off the chains
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master getType] eq "BLOCK"} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    if {![string match ICG* [$master getName]]} {
      dict incr kept [$master getName]
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 904 "no scan twin for [$inst getName] ([$master getName])"
  }

  # the scan twin has more pins than the flop, so it is a new instance of the
  # same name
  set name [$inst getName]
  set nets [lmap pin {D CLK QN} {[$inst findITerm $pin] getNet}]
  $inst rename "${name}_swapped"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  odb::dbInst_destroy $inst
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::info FLW 905 "scan flops swapped in: $swapped"
dict for {name count} $kept {
  utl::info FLW 906 "left off the chains: $count $name"
}
