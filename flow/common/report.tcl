# placed timing and area
set report_file $build_dir/3_place_timing.rpt
report_worst_slack -max -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_file
report_design_area

# func mode
# With scan_en held low, as sign-off's func mode does, the top paths are the
# functional ones.
set_case_analysis 0 [get_ports scan_en]
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -corner slow \
  -fields {slew cap fanout} -digits 1 >> $report_file
set func_slack [sta::worst_slack -max]
set func_tns [sta::total_negative_slack -max]
unset_case_analysis [get_ports scan_en]

set cell_area 0.0
set macro_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* [$master getName]]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core_box [$block getCoreArea]
set core_area [expr {[microns [$core_box dx]] * [microns [$core_box dy]]}]
puts [format "placed %s: %d cells, SLVT %.1f%%, cells %.1f um2, macros %.1f um2, utilization %.1f%%" \
  $design $cells [expr {100.0 * $slvt / $cells}] $cell_area $macro_area \
  [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts [format "placed %s: flow worst slack %.1f ps, tns %.1f ps; func worst slack %.1f ps, tns %.1f ps" \
  $design [sta::worst_slack -max] [sta::total_negative_slack -max] $func_slack $func_tns]
