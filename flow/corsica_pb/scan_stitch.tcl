# top scan chains by location
# The partitions' chains take the low port indices and pass through their
# instances as the RTL wires them. The top's own flops fill the chains
# above them.
set db [ord::get_db]
set port_count 0
while {[$block findBTerm "scan_in\[$port_count\]"] ne "NULL"} {
  incr port_count
}
set chain_base [expr {$port_count - $scan_chains}]
if {$chain_base < 0} {
  error "scan stitch: $port_count scan_in ports for $scan_chains top chains"
}

proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $bterm
}

# partition chains
# Synthesis puts a buffer between each port and the partition pin it
# feeds, and placement may add more, so the path is followed through them.
proc partition_pin {bterm direction} {
  set net [$bterm getNet]
  while 1 {
    set next NULL
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] && [$iterm getIoType] eq $direction} {
        return $iterm
      }
      if {[string match BUF* [$master getName]] && [$iterm getIoType] eq $direction} {
        set next [expr {$direction eq "INPUT" ? [$inst findITerm Y] : [$inst findITerm A]}]
      }
    }
    if {$next eq "NULL"} {
      error "scan stitch: [$bterm getName] reaches no partition pin"
    }
    set net [$next getNet]
  }
}

for {set chain 0} {$chain < $chain_base} {incr chain} {
  set sink [partition_pin [scan_port "scan_in\[$chain\]"] INPUT]
  set source [partition_pin [scan_port "scan_out\[$chain\]"] OUTPUT]
  set partition [[$sink getInst] getName]
  if {[[$source getInst] getName] ne $partition} {
    error "scan stitch: chain $chain enters $partition and leaves [[$source getInst] getName]"
  }
  puts "scan chain $chain: through $partition [[$sink getMTerm] getName] to [[$source getMTerm] getName]"
}

# clock of each flop
# A flop's clock is followed back through buffers and clock gates to the
# clk port. Behind the divider's gate it is axi_clk.
set divider_gates {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [string match u_clock_divider.* [$inst getName]]} {
    lappend divider_gates [$inst getName]
  }
}
if {[llength $divider_gates] != 1} {
  error "scan stitch: [llength $divider_gates] clock gates in the divider"
}
set divider_gate [lindex $divider_gates 0]

proc clock_domain {inst divider_gate} {
  set net [[$inst findITerm CLK] getNet]
  while {[llength [$net getBTerms]] == 0} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      error "scan stitch: clock net [$net getName] of [$inst getName] has no driver"
    }
    if {[$driver getName] eq $divider_gate} {
      return axi_clk
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      error "scan stitch: clock of [$inst getName] passes [[$driver getMaster] getName]"
    }
    set net [$input getNet]
  }
  set port [[lindex [$net getBTerms] 0] getName]
  if {$port ne "clk"} {
    error "scan stitch: [$inst getName] is clocked from port $port"
  }
  return clk
}

# The flops of each clock are walked in a serpentine over horizontal bands,
# as in the partitions.
proc serpentine {insts} {
  set band_height [dbu 10.0]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {$y / $band_height}]
    if {$band % 2} {
      set x [expr {-$x}]
    }
    lappend keyed [list $band $x $inst]
  }
  set ordered {}
  foreach member [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $member 2]
  }
  return $ordered
}

set flops(clk) {}
set flops(axi_clk) {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    set domain [clock_domain $inst $divider_gate]
    set domain_of([$inst getName]) $domain
    lappend flops($domain) $inst
  }
}
set count [expr {[llength $flops(clk)] + [llength $flops(axi_clk)]}]
puts "scan stitch: [llength $flops(clk)] flops on clk, [llength $flops(axi_clk)] on axi_clk"
if {$count < 3 * $scan_chains} {
  error "scan stitch: $count scan flops for $scan_chains chains"
}

# chain ends
# Each chain starts at the flop nearest its scan_in pin and ends at the one
# nearest its scan_out pin, so the functional path from that flop to the
# port stays short. The axi_clk flops close the last chain, so that only
# one chain changes clock. No chain may end on a synchronizer's first
# stage, whose output must reach the second stage alone.
proc pin_center {name} {
  set box [[scan_port $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_nearest {domain name {excluded {}}} {
  upvar flops flops
  lassign [pin_center $name] pin_x pin_y
  set best -1
  set best_distance 0
  set index 0
  foreach inst $flops($domain) {
    set skip 0
    foreach pattern $excluded {
      if {[string match $pattern [$inst getName]]} {
        set skip 1
      }
    }
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {!$skip && ($best < 0 || $distance < $best_distance)} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "scan stitch: no $domain flop may end at $name"
  }
  set inst [lindex $flops($domain) $best]
  set flops($domain) [lreplace $flops($domain) $best $best]
  return $inst
}

set last_chain [expr {$chain_base + $scan_chains - 1}]
for {set chain $chain_base} {$chain <= $last_chain} {incr chain} {
  set end_domain clk
  if {$chain == $last_chain && [llength $flops(axi_clk)] > 0} {
    set end_domain axi_clk
  }
  set first($chain) [take_nearest clk "scan_in\[$chain\]"]
  set last($chain) [take_nearest $end_domain "scan_out\[$chain\]" $scan_sync_first_stages]
}
set walk [concat [serpentine $flops(clk)] [serpentine $flops(axi_clk)]]

# The RTL drives the top's scan_out bits from ties, which are removed with
# the buffers that synthesis put behind them.
proc release_output {bterm} {
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        error "scan stitch: [$bterm getName] also feeds [[$iterm getInst] getName]"
      }
      set driver [$iterm getInst]
    }
    odb::dbNet_destroy $net
    set net NULL
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match BUF* $master]} {
      set input [$driver findITerm A]
      set net [$input getNet]
      $input disconnect
      if {[llength [$net getITerms]] > 1} {
        error "scan stitch: the tie behind [$bterm getName] drives other loads"
      }
    } elseif {![string match TIE* $master]} {
      error "scan stitch: [$bterm getName] is driven by $master"
    }
    odb::dbInst_destroy $driver
  }
}

# stitching
# A lockup latch goes wherever the clock changes along a chain. It is
# clocked by the launching flop and open while that clock is low. It stands
# at the capturing flop, because at the core rate its output has only the
# half cycle to the next edge of axi_clk, while its input has a whole cycle
# for the long shift-only hop.
set lockup_master [$db findMaster $scan_lockup_master]
if {$lockup_master eq "NULL"} {
  error "scan stitch: no master $scan_lockup_master"
}
set hop_master [$db findMaster $scan_hop_buffer]
if {$hop_master eq "NULL"} {
  error "scan stitch: no master $scan_hop_buffer"
}
set hop_limit [dbu $scan_hop_limit]
set lockups 0
set hop_buffers 0
set start 0
for {set chain $chain_base} {$chain <= $last_chain} {incr chain} {
  set index [expr {$chain - $chain_base}]
  set length [expr {$count / $scan_chains + ($index < $count % $scan_chains)}]
  set middle [expr {$length - 2}]
  set members [concat [list $first($chain)] [lrange $walk $start [expr {$start + $middle - 1}]] [list $last($chain)]]
  set start [expr {$start + $middle}]

  set previous [[scan_port "scan_in\[$chain\]"] getNet]
  set previous_inst NULL
  set chain_lockups 0
  set chain_hops 0
  foreach inst $members {
    if {$previous_inst ne "NULL"} {
      lassign [$previous_inst getLocation] from_x from_y
      lassign [$inst getLocation] to_x to_y
      if {abs($to_x - $from_x) + abs($to_y - $from_y) > $hop_limit} {
        set name "scan_hop_${chain}_$chain_hops"
        set buffer [odb::dbInst_create $block $hop_master $name]
        [$buffer findITerm A] connect $previous
        set previous [odb::dbNet_create $block ${name}_y]
        [$buffer findITerm Y] connect $previous
        $buffer setLocation $from_x $from_y
        $buffer setPlacementStatus PLACED
        incr chain_hops
      }
    }
    if {$previous_inst ne "NULL" && $domain_of([$previous_inst getName]) ne $domain_of([$inst getName])} {
      set name "scan_lockup_${chain}_$chain_lockups"
      set latch [odb::dbInst_create $block $lockup_master $name]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block ${name}_q]
      [$latch findITerm Q] connect $previous
      $latch setLocation {*}[$inst getLocation]
      $latch setPlacementStatus PLACED
      puts "scan chain $chain: lockup $name from $domain_of([$previous_inst getName]) [$previous_inst getName] to $domain_of([$inst getName]) [$inst getName]"
      incr chain_lockups
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
    set previous_inst $inst
  }
  set scan_out [scan_port "scan_out\[$chain\]"]
  release_output $scan_out
  $scan_out connect $previous
  incr lockups $chain_lockups
  incr hop_buffers $chain_hops
  puts "scan chain $chain: [llength $members] flops, $chain_lockups lockup latches, $chain_hops hop buffers"
}
if {$start != [llength $walk]} {
  error "scan stitch: [expr {[llength $walk] - $start}] flops left out of the chains"
}
puts "scan stitch: $count flops in $scan_chains chains, $lockups lockup latches, $hop_buffers hop buffers"

# supplies of the new cells
global_connect
