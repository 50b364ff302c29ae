source flow/common/open.tcl
set abstract_stage built
source flow/$level/views.tcl
read_partition_views
read_db $build_dir/3_place.odb
read_constraints
set_layers
set_dont_use $dont_use_repair
set_max_fanout $max_fanout [current_design]
set db [ord::get_db]
set block [ord::get_db_block]

# H-tree cells
# The H-tree's nodes are strong buffers. The allocator's branch and the top's
# own tree are delayed in steps of about this size.
set htree_layers M6-M7
set htree_buffer BUFx16f_ASAP7_75t_$primary_suffix
set htree_delay_cell BUFx4_ASAP7_75t_$primary_suffix
set htree_delay_step 12.0
set small_gate ICGx2_ASAP7_75t_$primary_suffix
set large_gate ICGx4_ASAP7_75t_$primary_suffix
set large_gate_sinks 64

# The H-tree's upper nets run on M6 and M7. A net that reaches a register
# is a leaf and keeps the signal layers.
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $htree_layers
set_wire_rc -clock -layer M6

proc center {box} {
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# partition clock pins off the top's tree
set clock_net [[$block findBTerm clk] getNet]
set taps [dict create]
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    dict set taps [$inst getName] $iterm
  }
}
if {[dict size $taps] != 5} {
  error "expected five partition clock pins on clk, found [dict size $taps]"
}
dict for {name iterm} $taps {
  $iterm disconnect
}

# top register tree
# The tool builds the tree of the top's own registers and clock gates, the
# divider's gate and the axi_clk tree behind it included. Its cloning of
# clock gates crashes on this netlist (a segmentation fault in
# cloneClockGaters) and leaves fixed gates alone, so the gates are held FIRM
# while the tree is built.
# clock gate sizes
# The wrapper's ICGx1 took 115 ps to drive a slot's first tree buffer, which
# every gated branch then carried. The top's gates are sized by their fanout
# before the tree is built.
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set sinks [expr {$gated_net eq "NULL" ? 0 : [llength [$gated_net getITerms]] - 1}]
  set size [expr {$sinks >= $large_gate_sinks ? $large_gate : $small_gate}]
  $inst swapMaster [$db findMaster $size]
}
detailed_placement

set gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend gates $inst
  }
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers \
  -sink_clustering_enable -repair_clock_nets {*}$clock_tree_options
foreach inst $gates {
  $inst setPlacementStatus PLACED
}
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# registers far from their clock driver
# The tool leaves a few registers on its upper nets, whose wires its own
# repair then buffered with plain buffers. On run eco-reference's finished
# top, gen_ingress[0]'s waited_event hung 79.7 um from such a buffer and
# took 75.5 ps of clock slew at TT at sign-off (60 ps allowed). A register
# or latch whose clock pin lies more than far_sink_limit from its net's
# driver and whose clock slew is over far_sink_slew at SS moves to the
# nearest leaf net (a net driven by one of the tree's clock buffers with a
# register on it) under the same clock gate, or under none, with the same
# number of inversions, if that leaf's driver is within far_sink_limit of
# it. The others get a leaf buffer of their own, one for the far registers
# of a net that lie within far_sink_reach of each other, midway between
# the net's driver and them, so that neither its input nor its output wire
# is the whole span. Far registers with a sharp clock keep their place,
# since a new leaf only delays them. Clock gates keep their place in the
# tree.
set far_sink_limit 50.0
set far_sink_reach 30.0
set far_sink_slew 45.0
estimate_parasitics -placement
proc clock_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
# the first clock gate above a net (or the root) and the inversions on the way
proc clock_ancestry {net} {
  set inversions 0
  for {set depth 0} {$depth < 64} {incr depth} {
    set driver [clock_driver $net]
    if {$driver eq ""} {
      return [list root $inversions]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [$inst isBlock]} {
      return [list [$inst getName] $inversions]
    }
    if {[string match INV* $master]} {
      incr inversions
    } elseif {![string match BUF* $master]} {
      return [list [$inst getName] $inversions]
    }
    set input [$inst findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return [list [$inst getName] $inversions]
    }
    set net [$input getNet]
  }
  error "cts: clock path deeper than 64 cells above [$net getName]"
}
proc far_distance {a b} {
  return [microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}
set clock_leaf_masters $clock_buffers
set leaves {}
set far_sinks {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [clock_driver $net]
  if {$driver eq ""} {
    continue
  }
  set driver_at [center [[$driver getInst] getBBox]]
  set is_leaf 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      continue
    }
    set at [center [$inst getBBox]]
    set distance [far_distance $at $driver_at]
    if {$distance > $far_sink_limit} {
      set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {[get_property $pin slew_max_rise] > $far_sink_slew} {
        lappend far_sinks [list $iterm $net $at $distance $driver_at]
      }
    } else {
      set is_leaf 1
    }
  }
  if {$is_leaf && [[[$driver getInst] getMaster] getName] in $clock_leaf_masters} {
    lappend leaves [list $net $driver_at [clock_ancestry $net]]
  }
}
set moved 0
set unplaced {}
foreach entry $far_sinks {
  lassign $entry iterm net at distance driver_at
  set ancestry [clock_ancestry $net]
  set best ""
  set best_distance $far_sink_limit
  foreach leaf $leaves {
    lassign $leaf leaf_net leaf_at leaf_ancestry
    if {$leaf_net eq $net || $leaf_ancestry ne $ancestry} {
      continue
    }
    set d [far_distance $at $leaf_at]
    if {$d < $best_distance} {
      set best $leaf_net
      set best_distance $d
    }
  }
  set name [[$iterm getInst] getName]
  if {$best eq ""} {
    lappend unplaced $entry
    continue
  }
  $iterm disconnect
  $iterm connect $best
  incr moved
  puts [format "cts: %s moved from %.1f um to %.1f um of its clock driver, onto %s" $name $distance $best_distance [$best getName]]
}
# leaf buffers of their own
set far_leaf_master [$db findMaster [lindex $clock_buffers 0]]
set far_groups {}
foreach entry $unplaced {
  lassign $entry iterm net at distance driver_at
  set placed 0
  for {set k 0} {$k < [llength $far_groups]} {incr k} {
    lassign [lindex $far_groups $k] group_net group_at members group_driver
    if {$group_net eq $net && [far_distance $at $group_at] < $far_sink_reach} {
      lappend members $entry
      lset far_groups $k [list $group_net $group_at $members $group_driver]
      set placed 1
      break
    }
  }
  if {!$placed} {
    lappend far_groups [list $net $at [list $entry] $driver_at]
  }
}
set index 0
foreach group $far_groups {
  lassign $group net at members group_driver
  set buffer [odb::dbInst_create $block $far_leaf_master clk_far_leaf_$index]
  set leaf_net [odb::dbNet_create $block clknet_far_leaf_$index]
  $leaf_net setSigType CLOCK
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $leaf_net
  set xs {}
  set ys {}
  foreach entry $members {
    lassign $entry iterm - member_at distance -
    $iterm disconnect
    $iterm connect $leaf_net
    lappend xs [lindex $member_at 0]
    lappend ys [lindex $member_at 1]
    puts [format "cts: %s, %.1f um from its clock driver, on leaf buffer clk_far_leaf_%d" [[$iterm getInst] getName] $distance $index]
  }
  $buffer setLocation [expr {round(([mean $xs] + [lindex $group_driver 0]) / 2)}] \
    [expr {round(([mean $ys] + [lindex $group_driver 1]) / 2)}]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "cts: [llength $far_sinks] registers far from their clock driver, $moved moved to a leaf, [llength $unplaced] on $index leaf buffers of their own"


# H-tree
# The root stands in the channel row above the allocator on the die's
# vertical center line. Its net runs down to the die's center and out along
# the bar to one node buffer in each bank column, at the strip's middle.
# Each node drives the clock pins of its column's two banks, which lie
# symmetric about it. The allocator's pin, just under the root, hangs on a
# branch buffer whose delay matches a node's.
set die [$block getDieArea]
lassign [center $die] die_x die_y
set alloc_name [lindex [lsearch -inline -all -glob [dict keys $taps] *alloc*] 0]
set alloc_box [[$block findInst $alloc_name] getBBox]
set root_y [expr {[$alloc_box yMax] + [dbu [expr {$channel_row_height / 2}]]}]

proc new_buffer {master name x y} {
  global block
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_clock_net {name} {
  global block
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

# A driver at the clock pin carries the 216 um up to the root, so that the
# pin's own net stays short.
lassign [center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] pin_x pin_y
set feeder [new_buffer $htree_buffer clk_htree_feed $pin_x [expr {$pin_y + [dbu 2.0]}]]
[$feeder findITerm A] connect $clock_net
set feed [new_clock_net clk_htree_feed_out]
[$feeder findITerm Y] connect $feed
set root [new_buffer $htree_buffer clk_htree_root $die_x $root_y]
[$root findITerm A] connect $feed
set bar [new_clock_net clk_htree_bar]
[$root findITerm Y] connect $bar

foreach side {west east} {
  set column {}
  dict for {name iterm} $taps {
    if {$name eq $alloc_name} {
      continue
    }
    lassign [center [$iterm getBBox]] x y
    if {($side eq "west") == ($x < $die_x)} {
      lappend column $iterm
    }
  }
  if {[llength $column] != 2} {
    error "expected two bank clock pins in the $side column, found [llength $column]"
  }
  set xs {}
  foreach iterm $column {
    lappend xs [lindex [center [$iterm getBBox]] 0]
  }
  set node [new_buffer $htree_buffer clk_htree_$side [mean $xs] $die_y]
  [$node findITerm A] connect $bar
  set net [new_clock_net clk_htree_${side}_taps]
  [$node findITerm Y] connect $net
  foreach iterm $column {
    $iterm connect $net
  }
  set nodes($side) $node
}

set alloc_pin [dict get $taps $alloc_name]
lassign [center [$alloc_pin getBBox]] alloc_x alloc_y
set branch_net [new_clock_net clk_htree_alloc_tap]
$alloc_pin connect $branch_net
set branch [new_buffer $htree_buffer clk_htree_alloc $alloc_x [expr {$root_y + [dbu 1.0]}]]
[$branch findITerm A] connect $bar
[$branch findITerm Y] connect $branch_net

# legal sites for the new buffers, then hold them there
detailed_placement
foreach inst [list $feeder $root $nodes(west) $nodes(east) $branch] {
  $inst setPlacementStatus FIRM
}
estimate_parasitics -placement

# tap arrivals
proc tap_arrivals {property} {
  global taps
  set arrivals [dict create]
  dict for {name iterm} $taps {
    set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
    dict set arrivals $name [get_property $pin $property]
  }
  return $arrivals
}

# The allocator's branch gets delay cells until its register mean (tap plus
# its own latency) is no earlier than the banks' less half a step and its
# tap no more than 10 ps before theirs, but never past 10 ps after them, so
# that the taps' spread stays inside its 20 ps.
set delay_master [$db findMaster $htree_delay_cell]
set alloc_master [[[$block findInst $alloc_name] getMaster] getName]
set delays 0
while {1} {
  set late [tap_arrivals arrival_max_rise]
  set bank_late {}
  set bank_registers {}
  dict for {name arrival} $late {
    if {$name ne $alloc_name} {
      set master [[[$block findInst $name] getMaster] getName]
      lappend bank_late $arrival
      lappend bank_registers [expr {$arrival + $partition_latency($master,slow)}]
    }
  }
  set tap_gap [expr {[mean $bank_late] - [dict get $late $alloc_name]}]
  set gap [expr {[mean $bank_registers] - [dict get $late $alloc_name] - $partition_latency($alloc_master,slow)}]
  puts [format "allocator registers %.1f ps before the banks', its tap %.1f ps before theirs, with %d delay cells" \
    $gap $tap_gap $delays]
  if {($gap < $htree_delay_step / 2 && $tap_gap <= 10.0) || $tap_gap - $htree_delay_step < -10.0 || $delays >= 6} {
    break
  }
  set cell [odb::dbInst_create $block $delay_master clk_htree_alloc_delay_$delays]
  set net [new_clock_net clk_htree_alloc_delay_${delays}_out]
  set input [$branch findITerm A]
  $input disconnect
  $input connect $net
  [$cell findITerm Y] connect $net
  [$cell findITerm A] connect $bar
  lassign [$branch getLocation] x y
  $cell setLocation [expr {$x - [dbu [expr {1.0 * ($delays + 1)}]]}] $y
  $cell setPlacementStatus PLACED
  set branch $cell
  incr delays
  detailed_placement
  $cell setPlacementStatus FIRM
  estimate_parasitics -placement
}

# top registers against the partitions' registers
# The top's own tree is delayed at its root until its mean register arrival
# meets the partitions' mean: tap arrival plus the partition's own latency.
proc partition_register_mean {corner property} {
  global taps partition_latency
  set arrivals {}
  dict for {name iterm} $taps {
    set master [[[$iterm getInst] getMaster] getName]
    set pin [get_pins "$name/[[$iterm getMTerm] getName]"]
    lappend arrivals [expr {[get_property $pin $property] + $partition_latency($master,$corner)}]
  }
  return [mean $arrivals]
}

# The tool's trees under clk (one for the clock gates, one for the free
# registers) and the divider's gate hang on one head buffer at the port, so
# a delay chain in front of it moves them all.
set divider_gate ""
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match *clock_divider* [$inst getName]]} {
    set divider_gate $inst
  }
}
if {$divider_gate eq ""} {
  error "no clock gate in the clock divider"
}
set chain_master [$db findMaster $clock_root_buffer]
lassign [center [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]] port_x port_y
set head [new_buffer $clock_root_buffer clk_top_head $port_x [expr {$port_y + [dbu 1.0]}]]
set head_net [new_clock_net clk_top_head_out]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $feeder} {
    $iterm disconnect
    $iterm connect $head_net
  }
}
[$head findITerm A] connect $clock_net
[$head findITerm Y] connect $head_net

# divided clock
# The tool balances the gated branches of clk and the tree of axi_clk each
# on its own, which left the divider's gate at the end of a long branch
# (667 ps) and the bus registers 560 ps behind the core registers. The gate
# is taken onto the head's net instead, ahead of the top's chain, which
# then counts the gate's registers in its mean.
set gate_clock [$divider_gate findITerm CLK]
set old_net [$gate_clock getNet]
$gate_clock disconnect
$gate_clock connect $head_net
if {[llength [$old_net getITerms]] == 1} {
  set old_driver [[lindex [$old_net getITerms] 0] getInst]
  puts "removed [$old_driver getName], which drove only the divider's gate"
  odb::dbInst_destroy $old_driver
  odb::dbNet_destroy $old_net
}
estimate_parasitics -placement

# a chain buffer's loads back on its input net
proc remove_chain_buffer {buffer} {
  set output_net [[$buffer findITerm Y] getNet]
  set input_net [[$buffer findITerm A] getNet]
  foreach iterm [$output_net getITerms] {
    if {[$iterm getInst] ne $buffer} {
      $iterm disconnect
      $iterm connect $input_net
    }
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output_net
  return $input_net
}

proc insert_ahead {target name} {
  global block chain_master
  set input [$target findITerm A]
  if {$input eq "NULL"} {
    set input [$target findITerm CLK]
  }
  set upstream [$input getNet]
  set buffer [odb::dbInst_create $block $chain_master $name]
  set net [new_clock_net ${name}_out]
  $input disconnect
  $input connect $net
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect $upstream
  lassign [$target getLocation] x y
  $buffer setLocation $x [expr {$y + [dbu 0.27]}]
  $buffer setPlacementStatus PLACED
  detailed_placement
  estimate_parasitics -placement
  return $buffer
}

# The top's registers aim 10 ps ahead of the partitions' mean, within the
# 30 ps that the specification allows (Clock tree): the top's write data
# reach the east banks' pins latest, over 300 to 410 um, and on the routed
# top of run budget-views its registers clocked 14 ps after the partitions'
# mean (507.2 ps at SS, 6 ps later than this stage's estimate). Further
# ahead, the paths from the top into the allocator, whose registers clock
# latest, would widen the flop skew across the hierarchy.
set top_register_offset -10.0
# A chain buffer stays only if it brings the mean nearer the target: one
# buffer with its wire moved the mean by 39 ps, more than the gap it was
# added for.
set chain 0
set tree_root $head
set last_gap ""
while {1} {
  set target [expr {[partition_register_mean slow arrival_max_rise] + $top_register_offset}]
  set top_mean [mean_clock_arrival clk slow]
  set gap [expr {$target - $top_mean}]
  puts [format "top registers at %.1f ps, target %.1f ps (the partitions' mean %+.1f ps), %d chain buffers" $top_mean $target $top_register_offset $chain]
  if {$last_gap ne "" && abs($gap) > abs($last_gap)} {
    # take the last buffer out again
    remove_chain_buffer $tree_root
    set tree_root $previous_root
    incr chain -1
    estimate_parasitics -placement
    puts [format "top registers at %.1f ps with the last chain buffer taken out again, %d chain buffers" \
      [mean_clock_arrival clk slow] $chain]
    break
  }
  if {$gap < $htree_delay_step || $chain >= 16} {
    break
  }
  set last_gap $gap
  set previous_root $tree_root
  set tree_root [insert_ahead $tree_root clk_top_chain_$chain]
  incr chain
}


# divider delay
# The tool's clk trees carry its balancing chains and the divider's gate
# tree does not, so the bus registers clocked 166 ps ahead of the core
# registers at SS (320.3 against 486.3 ps, read one corner a session, on
# run top-end-to-end's placement), and the configuration paths into the
# core's comparators missed hold by 107.4 ps after the tree stage's repair.
# A delay chain behind the gate, where it belongs to axi_clk's own tree and
# each corner times it, brings the bus registers' mean to divider_offset
# from the core registers'. In this session the divided clock's source
# latency up to the gate mixes the corners, which misreads its mean by
# about 12 ps at SS, so the chain is sized here and corrected from a
# session with the slow corner alone (divider_offset.tcl).
set divider_offset -10.0
set divider_chain {}
set divider_step 22.0
set divider_output [$divider_gate findITerm GCLK]
lassign [$divider_gate getLocation] divider_x divider_y
proc divider_add {} {
  global block chain_master divider_chain divider_output divider_x divider_y
  set upstream [$divider_output getNet]
  set index [llength $divider_chain]
  set buffer [odb::dbInst_create $block $chain_master clk_divider_chain_$index]
  set net [new_clock_net clk_divider_chain_${index}_out]
  foreach iterm [$upstream getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  [$buffer findITerm A] connect $upstream
  [$buffer findITerm Y] connect $net
  $buffer setLocation $divider_x [expr {$divider_y + [dbu 0.27]}]
  $buffer setPlacementStatus PLACED
  lappend divider_chain $buffer
  set divider_output [$buffer findITerm Y]
}
proc divider_remove {} {
  global divider_chain divider_output
  set input_net [remove_chain_buffer [lindex $divider_chain end]]
  set divider_chain [lrange $divider_chain 0 end-1]
  set divider_output [lindex [$input_net getITerms] 0]
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set divider_output $iterm
    }
  }
}
set last_mean ""
while {[llength $divider_chain] < 16} {
  set axi_mean [mean_clock_arrival axi_clk slow]
  set core_mean [mean_clock_arrival clk slow]
  if {$last_mean ne ""} {
    set divider_step [expr {$axi_mean - $last_mean}]
  }
  set gap [expr {$core_mean + $divider_offset - $axi_mean}]
  puts [format "axi_clk registers at %.1f ps, clk registers at %.1f ps (target %+.1f ps), %d divider chain buffers" \
    $axi_mean $core_mean $divider_offset [llength $divider_chain]]
  if {$gap < $divider_step / 2} {
    break
  }
  set last_mean $axi_mean
  divider_add
  detailed_placement
  estimate_parasitics -placement
}
write_db $build_dir/4_cts_divider.odb
set check [exec -ignorestderr openroad -no_init -no_splash -exit -log $build_dir/4_cts_divider.log flow/corsica_pb/divider_offset.tcl]
if {![regexp {divider offset: clk ([-0-9.]+) axi_clk ([-0-9.]+)} $check -> core_slow axi_slow]} {
  error "cts: no divider offset from divider_offset.tcl"
}
set correction [expr {round(($core_slow + $divider_offset - $axi_slow) / $divider_step)}]
puts [format "divider chain: slow corner alone reads axi_clk at %.1f ps and clk at %.1f ps, %+d buffers of %.1f ps" \
  $axi_slow $core_slow $correction $divider_step]
for {set k 0} {$k < abs($correction)} {incr k} {
  if {$correction > 0} {
    divider_add
  } elseif {[llength $divider_chain] > 0} {
    divider_remove
  }
}
if {$correction != 0} {
  detailed_placement
  estimate_parasitics -placement
}
file delete $build_dir/4_cts_divider.odb
set divider_chain [llength $divider_chain]

# constraints against the built tree
read_constraints
estimate_parasitics -placement

# timing repair
# Setup repair keeps every buffer, as at placement (place.tcl).
repair_timing -setup -repair_tns 100 -skip_buffer_removal
set before_hold [dict create]
foreach inst [$block getInsts] {
  dict set before_hold $inst 1
}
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
detailed_placement -max_displacement {1000 300}
check_placement -verbose
global_connect
estimate_parasitics -placement

write_db $build_dir/4_cts.odb

# clock figures
set report_file $build_dir/4_cts_clock.rpt
set channel [open $report_file w]
foreach corner $corners property {arrival_max_rise arrival_min_rise} {
  set arrivals [dict values [tap_arrivals $property]]
  set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  puts $channel [format "%s: taps %s, spread %.1f ps" $corner [tap_arrivals $property] $spread]
  puts $channel [format "%s: clk registers at %.1f ps, axi_clk registers at %.1f ps, partition registers at %.1f ps" \
    $corner [mean_clock_arrival clk $corner] [mean_clock_arrival axi_clk $corner] [partition_register_mean $corner $property]]
}
puts $channel "allocator branch delay cells: $delays, top tree chain buffers: $chain, divider chain buffers: $divider_chain"
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts $channel [format "hold buffers: %d, %.1f um2, %.2f%% of %.1f um2 cell area" \
  $hold_buffers $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]
foreach corner $corners {
  puts $channel [format "%s: setup worst %.1f ps, tns %.1f ps; hold worst %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $channel
report_clock_skew -setup -digits 1 > $build_dir/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -corner slow -digits 1 \
  -fields {fanout cap slew} > $build_dir/4_cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -corner fast -digits 1 \
  >> $build_dir/4_cts_timing.rpt
puts [read [open $report_file]]
finish_stage cts
