# scan flop swap
# Every flop was mapped to DFFHQN, whose twin SDFH adds SE and SI. The swap
# keeps the instance name, so equivalence matches registers by name. SI stays
# open until the chains are stitched after global placement.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx[0-9])_ASAP7_75t_([A-Z]+)$} $master_name -> flop vt]} {
    continue
  }
  if {$flop ni $flop_masters} {
    error "scan swap: $master_name on [$inst getName] has no scan twin"
  }
  set scan_cell [$db findMaster ${scan_master}_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_cell $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  incr swapped
}
puts "scan swap: $swapped flops to $scan_master"
