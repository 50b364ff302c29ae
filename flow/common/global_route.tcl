source flow/common/open.tcl

read_db $build_dir/4_cts.odb
# settings of the routing stages alone, so that changing them redoes no
# earlier stage
source flow/$level/route.tcl
set_layers
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]

foreach {layer adjustment} $routing_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# global route
# Congestion is allowed here so that the stage always reports it. Detailed
# routing refuses a database with overflow.
# A level may have the router assign layers by wire resistance
# (route.tcl: grt_resistance_aware), which puts its long nets on the upper
# layers.
proc route_overflow {} {
  global build_dir grt_resistance_aware
  set options {}
  if {[info exists grt_resistance_aware] && $grt_resistance_aware} {
    lappend options -resistance_aware
  }
  utl::teeStringBegin
  global_route -congestion_iterations 50 -allow_congestion -verbose {*}$options \
    -congestion_report_file $build_dir/5_1_grt_congestion.rpt
  set messages [utl::teeStringEnd]
  if {![regexp {Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $messages -> overflow]} {
    error "global route: no overflow total in the router's report"
  }
  return $overflow
}
set overflow [route_overflow]

# timing repair on the routes' parasitics
# The repaired and moved cells are routed incrementally, since a fresh route
# takes other detours than the ones the repair saw (-123 ps against -49 ps at
# SS). The incremental route prints no congestion table. Like the full route,
# it writes its congestion report only when overflow remains, so a missing
# report stands for none.
if {[info exists grt_repair] && $grt_repair} {
  puts "grt $design: first route overflow $overflow"
  set_dont_use $dont_use_repair
  set_max_fanout $max_fanout [current_design]
  # A level may repair in several rounds, each on the routes that the last
  # round's incremental route left, and with a setup margin that the
  # detailed route's detours then take up (route.tcl).
  set rounds [expr {[info exists grt_repair_rounds] ? $grt_repair_rounds : 1}]
  set setup_margin [expr {[info exists grt_setup_margin] ? $grt_setup_margin : 0.0}]
  set repair_report $build_dir/5_1_grt_congestion_repair.rpt
  set overflow 0
  for {set round 1} {$round <= $rounds} {incr round} {
    estimate_parasitics -global_routing
    repair_design {*}[expr {[info exists max_wire_length] ? [list -max_wire_length $max_wire_length] : {}}]
    if {$setup_margin > 0} {
      repair_timing -setup -repair_tns 100 -setup_margin $setup_margin
    } else {
      repair_timing -setup -repair_tns 100
    }
    # A level may leave hold to the repair on its extracted routes (eco.tcl).
    if {![info exists grt_hold_repair] || $grt_hold_repair} {
      unset_dont_use {HB*}
      if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
        puts "hold repair stopped: $message"
      }
      set_dont_use $dont_use_repair
    }
    file delete $repair_report
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $repair_report
    if {[file exists $repair_report]} {
      set round_overflow 0
      foreach {match count} [regexp -all -inline -- {overflow:(\d+)} [read [open $repair_report]]] {
        incr round_overflow $count
      }
      set overflow [expr {max($overflow, $round_overflow)}]
    }
    if {$rounds > 1} {
      estimate_parasitics -global_routing
      puts [format "grt %s: repair round %d, setup worst %.1f ps, tns %.1f ps" $design $round \
        [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow]]
    }
  }
  global_connect
}

write_db $build_dir/5_1_grt.odb

# timing on the routes' parasitics
estimate_parasitics -global_routing
set report_file $build_dir/5_1_grt_timing.rpt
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

# pictures
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} $build_dir/5_1_grt.png
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} -display_option {{Heat Maps/Routing Congestion} true} \
  $build_dir/5_1_grt_congestion.png

puts [format "grt %s: overflow %d" $design $overflow]
puts [read [open $report_file] 400]
finish_stage global_route
