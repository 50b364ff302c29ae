source flow/common/open.tcl

read_db $build_dir/5_3_eco.odb
set_layers
set block [ord::get_db_block]

# router violations left by the ECO stage
# The ECO's router can end on a few violations at a macro pin edge (run
# clean-build: a V4 cut against the allocator's keep-out, an M4 short of the
# bank's). Routing only the named nets again left the allocator's V4 cut
# where it was, so every net on the cells near each violation gives up its
# wires too, within 2 um and then 5 um, and the router runs again. Routed
# among kept wires, the allocator's router stopped on a pin without an
# access point, so the ECO's retry wraps the router here too.
source flow/common/eco_retry.tcl

# A V4 cut beside a pin-edge keep-out
# The ECO's router can leave a V4 cut closer to a pin-edge keep-out strip
# than the tech LEF's cut spacing table allows (run clean-build: 24 nm
# against 34 nm outside free list 0's strip), and the rounds below kept it.
# For each V4 obstruction that such a violation names, a copy grown by that
# spacing is added while the final stage routes again, so that no cut lands
# within it, and is removed before the database is written (run
# alloc-keepout-cut).
set cut_spacing 0.034
set grown_keepouts {}
proc grow_cut_keepouts {text} {
  global cut_spacing grown_keepouts
  set block [ord::get_db_block]
  set via_layer [[[ord::get_db] getTech] findLayer V4]
  set grow [dbu $cut_spacing]
  set pattern {violation type: Lef58CutSpacingTable\n\s*srcs: ([^\n]*)\n\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer V4}
  foreach {match sources x0 y0 x1 y1} [regexp -all -inline $pattern $text] {
    if {![string match "*obstruction:*" $sources]} {
      continue
    }
    set found 0
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {$obstruction in [dict values $grown_keepouts] || [$box getTechLayer] ne $via_layer || \
          [$box xMin] > [dbu $x1] + $grow || [$box xMax] < [dbu $x0] - $grow || \
          [$box yMin] > [dbu $y1] + $grow || [$box yMax] < [dbu $y0] - $grow} {
        continue
      }
      incr found
      set key [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[lsearch -exact [dict keys $grown_keepouts] $key] >= 0} {
        continue
      }
      set grown [odb::dbObstruction_create $block $via_layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
        [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
      dict set grown_keepouts $key $grown
    }
    if {!$found} {
      error "final: no V4 obstruction beside the router's cut spacing violation at ($x0, $y0)"
    }
  }
}

set report $build_dir/5_3_eco_drc.rpt
set round 0
foreach margin {2.0 5.0} {
  set text [read [open $report]]
  set boxes [regexp -all -inline {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $text]
  if {![llength $boxes]} {
    break
  }
  incr round
  grow_cut_keepouts $text
  set nets [dict create]
  foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      set net [$block findNet [string map {\\ {}} $name]]
    }
    if {$net eq "NULL"} {
      error "final: no net $name in $report"
    }
    dict set nets [$net getName] $net
  }
  foreach {match x0 y0 x1 y1} $boxes {
    set left [dbu [expr {$x0 - $margin}]]
    set bottom [dbu [expr {$y0 - $margin}]]
    set right [dbu [expr {$x1 + $margin}]]
    set top [dbu [expr {$y1 + $margin}]]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[[$inst getMaster] isBlock] || [$box xMax] < $left || [$box xMin] > $right || \
          [$box yMax] < $bottom || [$box yMin] > $top} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set report $build_dir/6_final_eco_drc.rpt
  detailed_route -output_drc $report -verbose 1
  set violations [llength [regexp -all -inline {violation type} [read [open $report]]]]
  puts "final $design: round $round, [dict size $nets] nets within $margin um of the router's violations routed again, $violations violations"
}

dict for {key grown} $grown_keepouts {
  odb::dbObstruction_destroy $grown
}
puts "final $design: [dict size $grown_keepouts] V4 keep-outs grown by $cut_spacing um while routing again"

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
