# scan chains by location
# The flops are walked in a serpentine over horizontal bands, and the walk is
# cut into chains of equal length, so each chain covers one compact region.
# With scan_by_clock set, the walk takes the flops of one clock net at a
# time, from the westmost net's to the eastmost, because every hop between
# two gated branches needs hold buffers in shift mode.
set band_height [dbu 10.0]
set by_clock [expr {[info exists scan_by_clock] && $scan_by_clock}]
set clock_x [dict create]
foreach inst [$block getInsts] {
  if {$by_clock && [$inst findITerm SI] ne "NULL"} {
    dict lappend clock_x [[[$inst findITerm CLK] getNet] getName] [lindex [$inst getLocation] 0]
  }
}
set clock_rank [dict map {name xs} $clock_x {expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}}]
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  set rank 0.0
  if {$by_clock} {
    set rank [dict get $clock_rank [[[$inst findITerm CLK] getNet] getName]]
  }
  lassign [$inst getLocation] x y
  set band [expr {$y / $band_height}]
  if {$band % 2} {
    set x [expr {-$x}]
  }
  lappend flops [list $rank $band $x $inst]
}
set flops [lsort -real -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $flops]]]
set flops [lmap member $flops {lrange $member 1 end}]
if {[llength $flops] < 3 * $scan_chains} {
  error "scan stitch: [llength $flops] scan flops for $scan_chains chains"
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: no port $name"
  }
  return $bterm
}

# The RTL drives scan_out from a tie, which is removed with its buffers.
proc release_output {bterm} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan stitch: [$bterm getName] also feeds [[$iterm getInst] getName]"
    }
    set driver [$iterm getInst]
    $iterm disconnect
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        set tie_net [$input getNet]
        $input disconnect
        if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
          odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
          odb::dbNet_destroy $tie_net
        }
      }
    }
    odb::dbInst_destroy $driver
  }
  $bterm disconnect
  odb::dbNet_destroy $net
}

# chain ends
# Each chain starts at the flop nearest its scan_in pin and ends at the one
# nearest its scan_out pin, so the functional path from that flop to the port
# stays short. The long hops are shift-only.
proc pin_center {name} {
  set box [[port_net $name] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc take_nearest {name} {
  upvar flops flops
  lassign [pin_center $name] pin_x pin_y
  set best -1
  set best_distance 0
  set index 0
  foreach member $flops {
    lassign [[lindex $member 2] getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set inst [lindex $flops $best 2]
  set flops [lreplace $flops $best $best]
  return $inst
}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first($chain) [take_nearest "scan_in\[$chain\]"]
  set last($chain) [take_nearest "scan_out\[$chain\]"]
}

set start 0
set count [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$count / $scan_chains + ($chain < $count % $scan_chains)}]
  set members [list $first($chain)]
  foreach member [lrange $flops $start [expr {$start + $length - 1}]] {
    lappend members [lindex $member 2]
  }
  lappend members $last($chain)
  set start [expr {$start + $length}]

  set previous [[port_net "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_[$inst getName]"]
      [$inst findITerm QN] connect $previous
    }
  }
  set scan_out [port_net "scan_out\[$chain\]"]
  release_output $scan_out
  $scan_out connect $previous
  puts "scan chain $chain: [llength $members] flops"
}
