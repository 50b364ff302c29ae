source flow/common/open.tcl
source flow/$level/views.tcl
read_partition_views
read_db $build_dir/3_1_global_place.odb
read_constraints
set_layers
set_dont_use $dont_use_repair

# partition clock pins against the built tree (settings.tcl)
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[dict exists $placement_capture_margin $master]} {
    set pin [get_pins [$inst getName]/clk]
    set_clock_latency -min [expr {-[dict get $placement_capture_margin $master]}] $pin
    set_clock_latency -max [dict get $placement_launch_margin $master] $pin
  }
}

# High-fanout nets (scan_en, the synchronized resets) otherwise become long
# chains of slew repeaters instead of trees.
set_max_fanout $max_fanout [current_design]

# slot registers
# A slot register drives its bit's write data mux. As SDFHx1 it took 106 ps
# from its clock to QN at SS, against 55 ps for the SDFHx4 select copies
# beside it, on the east banks' worst write data paths (run budget-views,
# routed); the slots are taken one size up.
set upsized 0
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match gen_ingress*gen_slot*data_q* [$inst getName]] && [regsub {^SDFHx1_} $master SDFHx2_ larger]} {
    $inst swapMaster [[ord::get_db] findMaster $larger]
    incr upsized
  }
}
if {$upsized == 0} {
  error "no slot register to upsize"
}
puts "slot registers upsized: $upsized"

# electrical repair
# Legalization moves some cells far from where the repeaters were planned,
# so repair runs once more on the legal placement. Repeaters planned over a
# partition must reach the strip or the channel, up to 60 um away, beyond
# the legalizer's default reach.
set reach {1000 300}
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $reach
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $reach

# write commands
source flow/$level/repeaters.tcl
set chained {}
foreach {banks pattern span} $repeated_pins {
  lappend chained {*}[chain_buffers $banks $pattern]
}
set chained [lsort -unique $chained]
set before [llength [$block getInsts]]
if {[llength $chained]} {
  remove_buffers {*}$chained
}
puts "repair buffers taken off the repeated nets: [expr {$before - [llength [$block getInsts]]}] of [llength $chained]"
set repeaters 0
foreach {banks pattern span} $repeated_pins {
  incr repeaters [split_long_wires [bank_input_nets $banks $pattern] $span $repeater_cell]
}
puts "write data repeaters: $repeaters"
detailed_placement -max_displacement $reach
# The repair buffers that were taken off also fed the west banks' branches
# of the same nets: 222 of their pins were over the 100 ps slew limit after
# the repeaters went in. Repair buffers them again; it leaves the repeaters
# as they are.
estimate_parasitics -placement
repair_design
detailed_placement -max_displacement $reach

# port buffers
# A port whose net still meets anything but buffers after repair (the
# handle outputs forced low in reset, or axi_rst_n at its synchronizer's
# first register) gets a buffer at its pin, as sign-off asks of every port
# that switches.
set block [ord::get_db_block]
set port_buffer_cell [lindex $min_buffer 0]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffered 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$bterm getName] in $clock_ports} {
    continue
  }
  set logic 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      set logic 1
    }
  }
  if {!$logic} {
    continue
  }
  set box [$bterm getBBox]
  set location [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
  if {[$bterm getIoType] eq "INPUT"} {
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets [$net getName]] -location $location \
      -buffer_name port_buffer_$buffered
  } else {
    insert_buffer -buffer_cell $port_buffer_cell -load_pins [get_ports [$bterm getName]] -location $location \
      -buffer_name port_buffer_$buffered
  }
  incr buffered
}
puts "port buffers: $buffered ports met logic"
detailed_placement -max_displacement $reach

# setup repair
estimate_parasitics -placement
# The top's setup repair keeps every buffer, here and at the later stages:
# on run write-repeaters' routed top, 136 of the 1,454 write repeaters had
# been taken out by the setup repair of placement and the tree, which left
# single stages of up to 251 um with 384 to 410 ps of slew at the next
# repeater. Marking the repeaters dont_touch instead stops the electrical
# repair, which cannot buffer a net in front of them (RSZ-3006).
repair_timing -setup -repair_tns 100 -skip_buffer_removal
detailed_placement -max_displacement $reach
check_placement -verbose
estimate_parasitics -placement

# reports
report_design_area
report_worst_slack -max
report_tns
report_checks -corner slow -path_delay max -group_path_count 10 -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1 > $build_dir/3_place_setup.rpt
report_checks -corner fast -path_delay min -group_path_count 5 -digits 1 > $build_dir/3_place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $build_dir/3_place_electrical.rpt

write_db $build_dir/3_place.odb
write_def $build_dir/3_place.def
finish_stage place
