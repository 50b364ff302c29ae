source flow/common/open.tcl

read_db $build_dir/5_2_route.odb
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

# antennas
# The ASAP7 technology LEF states no antenna rule, so the check finds nothing
# and repair would add no diode. The report is kept for the record.
check_antennas -report_file $build_dir/6_final_antenna.rpt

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
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
set report_file $build_dir/6_final_timing.rpt
set channel [open $report_file w]
foreach corner $corners {
  puts $channel [format "%s: setup worst %.1f ps, tns %.1f ps; hold worst %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $channel
puts [read [open $report_file]]
finish_stage final
