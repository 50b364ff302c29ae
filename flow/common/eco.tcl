source flow/common/open.tcl
# A level may keep ECO settings of its own (the allocator's hold trim).
if {[file exists flow/$level/eco_settings.tcl]} {
  source flow/$level/eco_settings.tcl
}

# The top reads its partitions' views of the built trees.
if {[file exists flow/$level/views.tcl]} {
  set abstract_stage built
  source flow/$level/views.tcl
  read_partition_views
}
read_db $build_dir/5_2_route.odb
set_layers
set block [ord::get_db_block]

# The tree stage names its macro clock buffers and their nets alike, which
# the parasitics' reader takes for pins of the cell, so such a net takes a
# suffix.
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] ne "NULL"} {
    $net rename "[$net getName]_net"
  }
}

# timing on extracted parasitics
# The routed database is extracted, and each corner reads the file for
# itself, as the final stage does.
define_process_corner -ext_model_index 0 X
proc extracted_timing {tag {extract 1}} {
  global build_dir corners platform_dir
  if {$extract} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $build_dir/5_3_eco.spef
  }
  foreach corner $corners {
    read_spef -corner $corner $build_dir/5_3_eco.spef
  }
  if {![info exists ::constraints_read]} {
    set ::clock_tree_built 1
    read_constraints
    set ::constraints_read 1
  }
  set line $tag
  foreach corner $corners {
    append line [format "; %s setup %.1f ps (tns %.1f), hold %.1f ps (tns %.1f)" $corner \
      [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
      [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
  }
  puts "eco [lindex $::design 0]: $line"
  return $line
}
# A level that keeps its routed nets (settings.tcl: eco_reroute_all 0)
# reads the routed database's parasitics from a session of its own
# (extract_routed.tcl), since extraction drops the router's patches.
set reroute_all [expr {![info exists eco_reroute_all] || $eco_reroute_all}]
if {$reroute_all} {
  set before [extracted_timing "routed"]
} else {
  exec openroad -no_init -no_splash -exit -log $build_dir/5_3_eco_extract.log flow/common/extract_routed.tcl \
    >@ stdout 2>@ stderr
  set before [extracted_timing "routed" 0]
}

# cells and connections as routed
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set routed [dict create]
foreach inst [$block getInsts] {
  dict set routed [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}
set routed_nets [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set routed_nets [$net getName] [net_pins $net]
  }
}

# repair on the extracted parasitics
# The slow corner's setup first, then hold with delay cells, each against
# the other corner's slack.
global_route -start_incremental
set_dont_use $dont_use_repair
set_max_fanout $max_fanout [current_design]
# The bank's extracted slews came 7 ps over the limit at five pins, which
# the placement estimate had kept under it, so the slew repair keeps a
# margin. Rebuffering stops the repair here (RSZ-0074, no tree from the
# global routes of a routed net), so a failed slew repair is reported and
# the setup repair sizes, swaps and clones only.
if {[catch {repair_design -slew_margin 10} message]} {
  puts "eco slew repair stopped: $message"
}
repair_timing -setup -repair_tns 100 -skip_buffering
unset_dont_use {HB*}
if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
  puts "eco hold repair stopped: $message"
}

# Only new and resized cells move: every other cell is locked while the
# legaliser runs, and its own status comes back afterwards.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $routed $name] || [lindex [dict get $routed $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] in {PLACED}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $routed $name]} {
    set status [lindex [dict get $routed $name] 2]
    if {[$inst getPlacementStatus] ne $status} {
      $inst setPlacementStatus $status
    }
  }
}

# The detailed router crashed (a segmentation fault in its first pass) on
# the bank with 262 new hold buffers among routed nets, so every signal net
# gives up its wires and is routed again on the updated guides. Nets whose
# pins did not change keep their global routes. A level may instead reroute
# only the nets of new and resized cells and the nets whose pins changed
# (settings.tcl: eco_reroute_all 0), since a full reroute of the top took as
# long as its first detailed route.
set touched 0
set reroute {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $routed_nets $name] || [dict get $routed_nets $name] ne [net_pins $net]} {
    dict set reroute $name 1
    if {[dict exists $routed_nets $name]} {
      incr touched
    }
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set reroute [$net getName] 1
    }
  }
}
global_route -end_incremental
puts "eco $design: [llength $changed] new or resized cells, $touched routed nets with new pins"
if {[llength $changed] > 0} {
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {!$reroute_all && ![dict exists $reroute [$net getName]]} {
      continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  if {!$reroute_all} {
    puts "eco $design: [dict size $reroute] nets routed again, the others kept"
  }
  detailed_route -output_drc $build_dir/5_3_eco_drc.rpt -verbose 1
} else {
  # nothing to route: the routed database stands, with no router report
  set channel [open $build_dir/5_3_eco_drc.rpt w]
  close $channel
}
global_connect

write_db $build_dir/5_3_eco.odb
set after [extracted_timing "after eco"]
set channel [open $build_dir/5_3_eco_timing.rpt w]
puts $channel $before
puts $channel $after
close $channel
set violations [llength [regexp -all -inline {violation type} [read [open $build_dir/5_3_eco_drc.rpt]]]]
puts "eco $design: $violations router violations"
finish_stage eco
