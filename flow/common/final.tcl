source flow/common/open.tcl

read_db $build_dir/5_3_eco.odb
set_layers
set block [ord::get_db_block]

# router violations left by the ECO stage
# The ECO's router can end on a few violations at a macro pin edge (run
# clean-build: a V4 cut against the allocator's keep-out, an M4 short of the
# bank's), so the nets that its report names give up their wires and are
# routed again. Routed so among kept wires, the allocator's router stopped
# on a pin without an access point, so the ECO's retry wraps the router here
# too.
source flow/common/eco_retry.tcl
set eco_nets {}
foreach {match name} [regexp -all -inline {net:(\S+)} [read [open $build_dir/5_3_eco_drc.rpt]]] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "final: no net $name of the ECO's router report"
  }
  dict set eco_nets [$net getName] $net
}
if {[dict size $eco_nets]} {
  dict for {name net} $eco_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  detailed_route -output_drc $build_dir/6_final_eco_drc.rpt -verbose 1
  set violations [llength [regexp -all -inline {violation type} [read [open $build_dir/6_final_eco_drc.rpt]]]]
  puts "final $design: [dict size $eco_nets] nets of the ECO's router violations routed again, $violations violations"
}

# antennas
# A diode repair reroutes the nets it touched, so it comes before fill.
set antenna_rounds 0
while {[set antenna_nets [check_antennas -report_file $build_dir/6_final_antennas.rpt]] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $build_dir/6_final_drc.rpt -verbose 1
  incr antenna_rounds
}
puts "final $design: $antenna_nets antenna nets after $antenna_rounds repair rounds"

# fill
filler_placement $fill_cells
check_placement -verbose
global_connect

# The tree stage names its macro clock buffers and their nets alike, which
# Verilog readers refuse, so such a net takes a suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# timing on extracted parasitics
# Each corner reads the extracted file for itself, since one extraction
# annotates the corners unevenly.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/6_final.spef
foreach corner $corners {
  read_spef -corner $corner $build_dir/6_final.spef
}
set ::clock_tree_built 1
read_constraints
set report_file $build_dir/6_final_timing.rpt
set channel [open $report_file w]
foreach corner $corners {
  puts $channel [format "%s: setup worst %.1f ps, tns %.1f ps; hold worst %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $channel
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -corner slow -digits 1 >> $report_file
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -corner fast -digits 1 >> $report_file
report_check_types -max_slew -max_capacitance -violators >> $report_file
puts [read [open $report_file] 400]
finish_stage final
