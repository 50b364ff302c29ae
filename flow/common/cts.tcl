source flow/common/open.tcl

read_db $build_dir/3_place.odb
read_constraints
set_layers
set_dont_use $dont_use_repair
set_max_fanout $max_fanout [current_design]
set db [ord::get_db]
set block [ord::get_db_block]

# The platform estimates clock wires at 51 ohm/um, while the tree runs on M5
# at 19 ohm/um.
set_wire_rc -clock -layer M5

# macros off the register tree
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins {}
foreach iterm [$clock_net getITerms] {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend macro_clock_pins $iterm
  }
}
foreach iterm $macro_clock_pins {
  $iterm disconnect
}

# clock gate flavors
if {[info exists clock_gate_master]} {
  set gate_master [$db findMaster $clock_gate_master]
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      $inst swapMaster $gate_master
    }
  }
}

# clock gates that the loop's inputs enable
set loop_clock_gates {}
if {[info exists loop_pins]} {
  set queue {}
  foreach bterm [$block getBTerms] {
    foreach pattern $loop_pins {
      if {[$bterm getIoType] eq "INPUT" && [string match $pattern [$bterm getName]]} {
        lappend queue [$bterm getNet]
      }
    }
  }
  set seen [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {![$iterm isInputSignal] || [dict exists $seen $inst]} {
        continue
      }
      dict set seen $inst 1
      if {[string match ICG* [$master getName]]} {
        lappend loop_clock_gates $inst
        continue
      }
      if {[$master isSequential] || [$master isBlock]} {
        continue
      }
      foreach next [$inst getITerms] {
        if {[$next isOutputSignal] && [$next getNet] ne "NULL"} {
          lappend queue [$next getNet]
        }
      }
    }
  }
  set gate_master [$db findMaster $loop_gate_master]
  foreach inst $loop_clock_gates {
    $inst swapMaster $gate_master
  }
  puts "loop clock gates: [llength $loop_clock_gates]"
}

# register tree
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets {*}$clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc clock_arrivals {property} {
  global macro_masters
  set arrivals {}
  foreach pin [all_registers -clock_pins] {
    if {[[[$pin instance] cell] name] ni $macro_masters} {
      lappend arrivals [get_property $pin $property]
    }
  }
  return $arrivals
}

proc macro_arrival {} {
  global macro_clock_pins
  set arrivals {}
  foreach iterm $macro_clock_pins {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    lappend arrivals [get_property [get_pins $name] arrival_max_rise]
  }
  return [mean $arrivals]
}

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc dummy_load {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match ICG* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return 0
    }
  }
  return 1
}

proc gate_sinks {net} {
  set buffers {}
  set sinks {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend buffers $inst
        if {[[$inst findITerm Y] getNet] ne "NULL"} {
          lappend queue [[$inst findITerm Y] getNet]
        }
      } elseif {[info exists ::gate_leaf_size] && [dummy_load $inst]} {
        # the builder's dummy loads go with its buffers
        lappend buffers $inst
      } else {
        lappend sinks $iterm
      }
    }
  }
  return [list $buffers $sinks]
}

proc sink_arrival {sinks} {
  set arrivals {}
  foreach iterm $sinks {
    lappend arrivals [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  }
  return [mean $arrivals]
}

set pad_master [$db findMaster [lindex $clock_buffers 0]]
set gate_target [dict create]
set gate_sink_pins [dict create]
set subtree_gates $loop_clock_gates
set padded_gates $loop_clock_gates

# clock gates on a level of their own
# With gate_leaf_size set, every clock gate loses the builder's subtree,
# whose two levels put the gated registers about 60 ps behind the free ones.
# A gate whose registers fit one leaf drives them itself. A larger or wider
# set is split into leaves under buffers of their own, and the gate moves one
# level up the tree, so that both kinds reach their registers together.
# Every gate whose registers then come more than 10 ps early is padded.
proc split_sinks {items size span} {
  set xs [lmap item $items {lindex $item 1}]
  set ys [lmap item $items {lindex $item 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $size && $width + $height <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $items]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_sinks [lrange $sorted 0 [expr {$half - 1}]] $size $span] \
    [split_sinks [lrange $sorted $half end] $size $span]]
}

if {[info exists gate_leaf_size]} {
  set subtree_gates {}
  set padded_gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend padded_gates $inst
    }
  }
  set leaf_small [$db findMaster [lindex $clock_buffers 0]]
  set leaf_large [$db findMaster [lindex $clock_buffers 1]]
  set span [dbu $gate_leaf_span]
  set index 0
  set direct 0
  set raised 0
  set cloned 0
  set clone_index 0
  set clones {}
  foreach gate $padded_gates {
    set gated_net [[$gate findITerm GCLK] getNet]
    lassign [gate_sinks $gated_net] buffers sinks
    dict set gate_sink_pins $gate $sinks
    foreach buffer $buffers {
      set net [[$buffer findITerm Y] getNet]
      odb::dbInst_destroy $buffer
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
    }
    set items {}
    foreach iterm $sinks {
      lappend items [list $iterm {*}[center [[$iterm getInst] getBBox]]]
    }
    set clusters [split_sinks $items $gate_leaf_size $span]

    # one leaf under the gate
    if {[llength $clusters] == 1} {
      foreach iterm $sinks {
        if {[$iterm getNet] ne $gated_net} {
          $iterm disconnect
          $iterm connect $gated_net
        }
      }
      if {$gate ni $loop_clock_gates} {
        foreach {count master} $gate_masters {
          if {[llength $sinks] <= $count} {
            break
          }
        }
        $gate swapMaster [$db findMaster $master]
      }
      $gate setLocation [expr {round([mean [lmap item $items {lindex $item 1}]])}] \
        [expr {round([mean [lmap item $items {lindex $item 2}]])}]
      $gate setPlacementStatus PLACED
      incr direct
      continue
    }

    # loop gates cloned per leaf
    # A loop gate cannot move up a level, because its enable arrives late in
    # the cycle, and leaf buffers under it put its registers a buffer behind
    # the others (61 ps after the mean at SS in run alloc-clock). Each further
    # leaf gets a copy of the gate on the same clock, enable and test enable
    # instead.
    if {$gate in $loop_clock_gates} {
      set clone_master [$db findMaster $loop_gate_master]
      set first 1
      foreach cluster $clusters {
        if {$first} {
          set copy $gate
          set net $gated_net
          set first 0
        } else {
          set copy [odb::dbInst_create $block $clone_master clk_loop_clone_$clone_index]
          set net [odb::dbNet_create $block clknet_loop_clone_$clone_index]
          $net setSigType CLOCK
          foreach term {CLK ENA SE} {
            [$copy findITerm $term] connect [[$gate findITerm $term] getNet]
          }
          [$copy findITerm GCLK] connect $net
          lappend clones $copy
          incr clone_index
        }
        foreach item $cluster {
          set iterm [lindex $item 0]
          if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        $copy setLocation [expr {round([mean [lmap item $cluster {lindex $item 1}]])}] \
          [expr {round([mean [lmap item $cluster {lindex $item 2}]])}]
        $copy setPlacementStatus PLACED
        dict set gate_sink_pins $copy [lmap item $cluster {lindex $item 0}]
      }
      incr cloned
      continue
    }

    # leaves under buffers, the gate one level up
    set leaf_x {}
    set leaf_y {}
    foreach cluster $clusters {
      set master [expr {[llength $cluster] > 8 ? $leaf_large : $leaf_small}]
      set buffer [odb::dbInst_create $block $master clk_gate_leaf_$index]
      set net [odb::dbNet_create $block clknet_gate_leaf_$index]
      $net setSigType CLOCK
      [$buffer findITerm A] connect $gated_net
      [$buffer findITerm Y] connect $net
      foreach item $cluster {
        set iterm [lindex $item 0]
        $iterm disconnect
        $iterm connect $net
      }
      set x [expr {round([mean [lmap item $cluster {lindex $item 1}]])}]
      set y [expr {round([mean [lmap item $cluster {lindex $item 2}]])}]
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend leaf_x $x
      lappend leaf_y $y
      incr index
    }
    $gate setLocation [expr {round([mean $leaf_x])}] [expr {round([mean $leaf_y])}]
    $gate setPlacementStatus PLACED
    $gate swapMaster [$db findMaster $split_gate_master]
    set clock_pin [$gate findITerm CLK]
    set lower [$clock_pin getNet]
    set driver ""
    foreach iterm [$lower getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      continue
    }
    $clock_pin disconnect
    $clock_pin connect [[$driver findITerm A] getNet]
    incr raised
    set loads 0
    foreach iterm [$lower getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads == 0} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $lower
    }
  }


  set gate_leaves $index
  set gate_count [llength $padded_gates]
  lappend padded_gates {*}$clones

  # free registers on the gates' level
  # The builder balanced the free registers' own tree against the old
  # subtrees, so that they came about 35 ps late. That tree is taken out, and
  # the free registers are split into leaves like a gate's, each buffer
  # hanging on the nearest leaf net of the tree beside the gates.
  set free_pins {}
  set free_leaves {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set driver ""
    foreach iterm [[$clock_pin getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && ![string match clk_gate_leaf_* [$driver getName]]} {
      lappend free_pins $clock_pin
      dict set free_leaves $driver 1
    }
  }
  set doomed [dict keys $free_leaves]
  foreach iterm $free_pins {
    $iterm disconnect
  }
  set destroyed [dict create]
  while {[llength $doomed]} {
    set doomed [lassign $doomed buffer]
    if {[dict exists $destroyed $buffer]} {
      continue
    }
    set output [[$buffer findITerm Y] getNet]
    set loads 0
    if {$output ne "NULL"} {
      foreach iterm [$output getITerms] {
        set load [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[dummy_load $load]} {
          odb::dbInst_destroy $load
        } else {
          incr loads
        }
      }
    }
    if {$loads} {
      continue
    }
    set upper [[$buffer findITerm A] getNet]
    dict set destroyed $buffer 1
    odb::dbInst_destroy $buffer
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    foreach iterm [$upper getITerms] {
      if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        lappend doomed [$iterm getInst]
      }
    }
  }
  set tap_nets {}
  foreach inst [$block getInsts] {
    if {[string match clkbuf_leaf_*_clk [$inst getName]]} {
      lappend tap_nets [[$inst findITerm Y] getNet] {*}[center [$inst getBBox]]
    }
  }
  set items {}
  foreach iterm $free_pins {
    lappend items [list $iterm {*}[center [[$iterm getInst] getBBox]]]
  }
  set free_clusters [split_sinks $items $gate_leaf_size $span]
  foreach cluster $free_clusters {
    set x [expr {round([mean [lmap item $cluster {lindex $item 1}]])}]
    set y [expr {round([mean [lmap item $cluster {lindex $item 2}]])}]
    set nearest ""
    set best 0
    foreach {tap tap_x tap_y} $tap_nets {
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$nearest eq "" || $distance < $best} {
        set nearest $tap
        set best $distance
      }
    }
    set master [expr {[llength $cluster] > 8 ? $leaf_large : $leaf_small}]
    set buffer [odb::dbInst_create $block $master clk_free_leaf_$index]
    set net [odb::dbNet_create $block clknet_free_leaf_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $nearest
    [$buffer findITerm Y] connect $net
    foreach item $cluster {
      [lindex $item 0] connect $net
    }
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend padded_gates $buffer
    dict set gate_sink_pins $buffer [lmap item $cluster {lindex $item 0}]
    incr index
  }
  puts [format "free registers: %d in %d leaves" [llength $free_pins] [llength $free_clusters]]

  estimate_parasitics -placement
  set gate_level_mean [mean [clock_arrivals arrival_max_rise]]
  foreach gate $padded_gates {
    dict set gate_target $gate $gate_level_mean
  }
  puts [format "clock gates: %d drive their registers, %d split into %d leaves and %d of them raised a level, %d loop gates cloned into %d more; registers at %.1f ps" \
    $direct [expr {$gate_count - $direct - $cloned}] $gate_leaves $raised $cloned [llength $clones] $gate_level_mean]
}


# macro branch
# A buffer at each macro clock pin, fed from a chain of root buffers that
# starts at the clock pin. The chain grows until the macros lead the mean
# register arrival by macro_clock_lead.
# Nets are named apart from their buffers, because a parasitics reader takes
# a node of net X for a pin of an instance X.
set leaf_master [$db findMaster $macro_clock_buffer]
set chain_master [$db findMaster $clock_root_buffer]
set heads {}
set leaf_x {}
set leaf_y {}
set leaf_bottom {}
set index 0
foreach iterm $macro_clock_pins {
  set buffer [odb::dbInst_create $block $leaf_master clk_macro_leaf_$index]
  set net [odb::dbNet_create $block clknet_macro_leaf_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  $iterm connect $net
  [$buffer findITerm A] connect $clock_net
  lassign [center [$iterm getBBox]] x y
  $buffer setLocation $x [expr {$y - [dbu 1.0]}]
  $buffer setPlacementStatus PLACED
  lappend heads $buffer
  lappend leaf_x $x
  lappend leaf_y $y
  lappend leaf_bottom [[[$iterm getInst] getBBox] yMin]
  incr index
}

# channel drivers
# With macro_channel_drivers set, the leaf buffers of each channel hang on a
# driver in the rows below the channel. The macros' clock pins then lie at
# the far end of a channel, and a single net from the chain to all of them
# would be wire delay that does not shrink at the fast corner, so the macro
# inputs lost their hold margin there.
if {[info exists macro_channel_drivers] && $macro_channel_drivers} {
  set groups {}
  set group {}
  set previous_x {}
  foreach entry [lsort -integer -index 1 [lmap head $heads x $leaf_x bottom $leaf_bottom {list $head $x $bottom}]] {
    set x [lindex $entry 1]
    if {$previous_x ne "" && $x - $previous_x > [dbu [expr {$macro_channel + 1.0}]]} {
      lappend groups $group
      set group {}
    }
    lappend group $entry
    set previous_x $x
  }
  lappend groups $group

  set heads {}
  set leaf_x {}
  set leaf_y {}
  set index 0
  foreach group $groups {
    set driver [odb::dbInst_create $block $chain_master clk_macro_channel_$index]
    set net [odb::dbNet_create $block clk_macro_channel_$index]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    [$driver findITerm A] connect $clock_net
    foreach entry $group {
      set input [[lindex $entry 0] findITerm A]
      $input disconnect
      $input connect $net
    }
    set x [expr {round([mean [lmap entry $group {lindex $entry 1}]])}]
    set y [expr {[tcl::mathfunc::min {*}[lmap entry $group {lindex $entry 2}]] - [dbu [expr {$macro_halo + 0.3}]]}]
    $driver setLocation $x $y
    $driver setPlacementStatus PLACED
    lappend heads $driver
    lappend leaf_x $x
    lappend leaf_y $y
    incr index
  }
}

set register_mean [mean [clock_arrivals arrival_max_rise]]
lassign [center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] port_x port_y
set leaf_center_x [mean $leaf_x]
set leaf_center_y [mean $leaf_y]
set chain {}
set lead [expr {2 * $macro_clock_lead}]
set step 0.0
while {[llength $chain] == 0 || ($lead > $macro_clock_lead + $step / 2 && [llength $chain] < 12)} {
  set stage [llength $chain]
  set buffer [odb::dbInst_create $block $chain_master clk_macro_chain_$stage]
  set net [odb::dbNet_create $block clknet_macro_chain_$stage]
  $net setSigType CLOCK
  foreach head $heads {
    set input [$head findITerm A]
    $input disconnect
    $input connect $net
  }
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  set heads [list $buffer]
  set chain [linsert $chain 0 $buffer]

  # the first at the clock pin, the rest evenly toward the leaf buffers
  set count [llength $chain]
  for {set k 0} {$k < $count} {incr k} {
    set fraction [expr {double($k) / $count}]
    [lindex $chain $k] setLocation [expr {round($port_x + $fraction * ($leaf_center_x - $port_x))}] \
      [expr {round($port_y + $fraction * ($leaf_center_y - $port_y))}]
    [lindex $chain $k] setPlacementStatus PLACED
  }

  estimate_parasitics -placement
  set previous $lead
  set lead [expr {$register_mean - [macro_arrival]}]
  set step [expr {max(5.0, $previous - $lead)}]
  puts [format "macro branch: lead %.1f ps with %d chain buffers, registers at %.1f ps" $lead $count $register_mean]
}

# loop gates without subtrees
# The tree builder hangs two buffer levels under every clock gate, which puts
# the gate about 100 ps ahead of its registers. A loop gate's enable counts
# from the mean register arrival, so its registers are moved onto the gate's
# output and the lost delay is put back in front of the gate.
foreach gate $subtree_gates {
  set gated_net [[$gate findITerm GCLK] getNet]
  lassign [gate_sinks $gated_net] buffers sinks
  dict set gate_target $gate [sink_arrival $sinks]
  dict set gate_sink_pins $gate $sinks
  foreach iterm $sinks {
    if {[$iterm getNet] ne $gated_net} {
      $iterm disconnect
      $iterm connect $gated_net
    }
  }
  foreach buffer $buffers {
    set net [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
set index 0
for {set round 0} {$round < 8 && [llength $padded_gates]} {incr round} {
  estimate_parasitics -placement
  set padded 0
  set shortfall {}
  foreach gate $padded_gates {
    set missing [expr {[dict get $gate_target $gate] - [sink_arrival [dict get $gate_sink_pins $gate]]}]
    lappend shortfall $missing
    if {$missing < 10.0} {
      continue
    }
    set clock_pin [$gate findITerm CLK]
    if {$clock_pin eq "NULL"} {
      set clock_pin [$gate findITerm A]
    }
    set upstream [$clock_pin getNet]
    set buffer [odb::dbInst_create $block $pad_master clk_loop_pad_$index]
    set net [odb::dbNet_create $block clknet_loop_pad_$index]
    $net setSigType CLOCK
    $clock_pin disconnect
    $clock_pin connect $net
    [$buffer findITerm A] connect $upstream
    [$buffer findITerm Y] connect $net
    lassign [$gate getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr index
    incr padded
  }
  puts [format "loop gates: round %d, registers up to %.1f ps early, %d pad buffers added" $round \
    [tcl::mathfunc::max {*}$shortfall] $padded]
  if {$padded == 0} {
    break
  }
}
detailed_placement

# constraints against the built tree
set ::clock_tree_built 1
estimate_parasitics -placement
read_constraints

# timing repair
repair_timing -setup -repair_tns 100
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold $inst 1
}
# The HB delay cells, kept out of the other repairs, serve hold. A hold
# repair that runs out of buffers leaves its misses to the report.
unset_dont_use {HB*}
if {[catch {repair_timing -hold -hold_margin $hold_margin} message]} {
  puts "hold repair stopped: $message"
}
set hold_buffers 0
set hold_area 0.0
foreach inst [$block getInsts] {
  if {![dict exists $before_hold $inst]} {
    set master [$inst getMaster]
    incr hold_buffers
    set hold_area [expr {$hold_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
detailed_placement
optimize_mirroring
check_placement -verbose

# supplies of new cells
global_connect

estimate_parasitics -placement

write_db $build_dir/4_cts.odb
source flow/common/clock_report.tcl
finish_stage cts
