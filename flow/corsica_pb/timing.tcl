source flow/common/open.tcl
source flow/$level/views.tcl
read_partition_views
read_db $build_dir/3_place.odb
read_constraints
set_layers
estimate_parasitics -placement
set_case_analysis 0 [get_ports scan_en]
set report $build_dir/3_place_loop.rpt

# Arrivals are read from the timer's graph, so it is brought up to date first.
report_worst_slack -max -digits 1
report_tns -digits 1

# latest arrival over a group of pins
proc worst_arrival {pattern} {
  set worst -1.0
  set worst_pin ""
  foreach pin [get_pins $pattern] {
    set path [sta::vertex_worst_arrival_path [lindex [$pin vertices] 0] max]
    if {$path ne "NULL" && [$path arrival] > $worst} {
      set worst [$path arrival]
      set worst_pin [get_full_name $pin]
    }
  }
  return [list [sta::time_sta_ui $worst] $worst_pin]
}

# allocation loop budgets at the allocator's pins
set channel [open $report w]
foreach {pattern budget} {u_alloc/read_set* 300 u_alloc/request* 600 u_alloc/available* 530} {
  lassign [worst_arrival $pattern] arrival pin
  puts $channel [format "%-24s arrival %6.1f ps, budget %3d ps, margin %6.1f ps (%s)" \
    $pattern $arrival $budget [expr {$budget - $arrival}] $pin]
}
close $channel

# loop paths
report_checks -corner slow -path_delay max -through [get_pins u_alloc/request*] \
  -group_path_count 4 -fields {fanout cap slew} -digits 1 >> $report
report_checks -corner slow -path_delay max -through [get_pins u_alloc/read_set*] \
  -group_path_count 4 -fields {fanout cap slew} -digits 1 >> $report
report_checks -corner slow -path_delay max -through [get_pins u_alloc/available*] \
  -group_path_count 4 -fields {fanout cap slew} -digits 1 >> $report

# egress handles from the east edge
report_checks -corner slow -path_delay max -from [get_ports {egress_valid* egress_handle*}] \
  -group_path_count 2 -fields {fanout cap slew} -digits 1 >> $report

report_checks -corner slow -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -format end -digits 1 >> $report
