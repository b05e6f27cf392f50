# scan flop swap, same drive and Vt
set block [ord::get_db_block]
set db [ord::get_db]

# scan enable net
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# swap every plain flop
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    # the reset synchronisers stay off the chains, and no other flop or latch may remain
    if {[$master isSequential] && ![$master isBlock] && ![string match DFFASRHQNx1_* $master_name] && ![string match ICG* $master_name]} {
      utl::error FLW 901 "[$inst getName] is a $master_name, which has no scan version"
    }
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  # rebuild with the same nets
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} { [$scan_inst findITerm $pin] connect $net }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

utl::report "scan_swap: $swapped flops replaced by scan flops"
