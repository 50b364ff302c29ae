source flow/common/open.tcl
set abstract_stage built
source flow/$level/views.tcl
read_partition_views
read_db $build_dir/5_3_eco.odb
set_layers
set block [ord::get_db_block]

# The router runs here among kept wires, where it stopped once on a pin
# without an access point (run clean-build: a register block scan enable
# beside the edge row's cell), so the ECO's retry wraps it here too.
source flow/common/eco_retry.tcl

# antennas
# A diode repair reroutes the nets it touched, so it comes before fill.
set antenna_rounds 0
while {[set antenna_nets [check_antennas -report_file $build_dir/6_final_antennas.rpt]] && $antenna_rounds < 3} {
  repair_antennas
  detailed_route -output_drc $build_dir/6_final_drc.rpt \
    -verbose 1
  incr antenna_rounds
}
puts "final $design: $antenna_nets antenna nets after $antenna_rounds repair rounds"

# rows on the die's south edge
# The column channel's first row has its VSS rail on the die's edge, where
# pdngen drops every via that would reach past the die (PDN-0195), so that
# rail joins no strap: sign-off's grid check found its 53 fillers and two
# edge cells cut off VSS. Such a row goes with its edge cells and its rails
# there. A logic cell in it (a scan hop buffer, in run freeze-signoff) moves
# to the nearest free site above, and only its nets are routed again.
proc move_off_edge_row {cells} {
  global block build_dir
  global_route -start_incremental
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && $inst ni $cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach inst $cells {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    lassign [$inst getLocation] x y
    puts [format "final: %s moved off the die's edge row to (%.3f, %.3f)" [$inst getName] [microns $x] [microns $y]]
  }
  global_route -end_incremental
  detailed_route -output_drc $build_dir/6_final_drc.rpt -verbose 1
}

set die_bottom [[$block getDieArea] yMin]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] != $die_bottom} {
    continue
  }
  set edge_cells {}
  set logic_cells {}
  foreach inst [$block getInsts] {
    set location [$inst getLocation]
    if {[lindex $location 1] != $die_bottom || [[$inst getMaster] isBlock]} {
      continue
    }
    set x [lindex $location 0]
    if {$x < [$box xMin] || $x >= [$box xMax]} {
      continue
    }
    if {[string match PHY_EDGE_ROW_* [$inst getName]]} {
      lappend edge_cells $inst
    } else {
      lappend logic_cells $inst
    }
  }
  foreach inst $edge_cells {
    odb::dbInst_destroy $inst
  }
  # The row's rails on the edge go too, since they join nothing.
  set margin [expr {round(0.1 * [$block getDbUnitsPerMicron])}]
  set rails 0
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach wire [$net getSWires] {
      foreach shape [$wire getWires] {
        if {[$shape isVia] || [[$shape getTechLayer] getRoutingLevel] > 2} {
          continue
        }
        if {[$shape yMin] < $die_bottom && [$shape yMax] < $die_bottom + [$box dy] / 2 &&
            [$shape xMin] >= [$box xMin] - $margin && [$shape xMax] <= [$box xMax] + $margin} {
          odb::dbSBox_destroy $shape
          incr rails
        }
      }
    }
  }
  puts "final $design: row [$row getName] on the die's south edge removed with [llength $edge_cells] edge cells and $rails rail shapes"
  odb::dbRow_destroy $row
  if {[llength $logic_cells] > 0} {
    move_off_edge_row $logic_cells
  }
}

# fill
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
write_verilog $build_dir/6_final.v

# timing on extracted parasitics, one extracted file read for each corner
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
puts [read [open $report_file] 400]
finish_stage final
