proc loop_cone {ports direction} {
  set queue {}
  foreach port $ports {
    lappend queue [[[ord::get_db_block] findBTerm $port] getNet]
  }
  set found [dict create]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[dict exists $found $inst] || [$master isSequential] || [$master isBlock]} {
        continue
      }
      dict set found $inst 1
      foreach next [$inst getITerms] {
        set onward [expr {$direction eq "forward" ? [$next isOutputSignal] : [$next isInputSignal]}]
        if {$onward && [$next getNet] ne "NULL"} {
          lappend queue [$next getNet]
        }
      }
    }
  }
  return $found
}

# gates on combinational paths from a loop input to a loop output
set loop_inputs {}
set loop_outputs {}
set pin_y {}
foreach bterm [$block getBTerms] {
  foreach pattern $loop_pins {
    if {[string match $pattern [$bterm getName]]} {
      if {[$bterm getIoType] eq "INPUT"} {
        lappend loop_inputs [$bterm getName]
      } else {
        lappend loop_outputs [$bterm getName]
      }
      set box [$bterm getBBox]
      lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      break
    }
  }
}
set from_inputs [loop_cone $loop_inputs forward]
set to_outputs [loop_cone $loop_outputs backward]

# gates at the pins
# The gates are set out in rows of a box at the pins and held there through
# global placement, so the rest is placed around them. Detailed placement
# legalizes them afterwards.
lassign $loop_region region_width region_height
set core_box [$block getCoreArea]
set center_y [expr {([tcl::mathfunc::min {*}$pin_y] + [tcl::mathfunc::max {*}$pin_y]) / 2}]
set loop_gates {}
foreach inst [dict keys $from_inputs] {
  if {[dict exists $to_outputs $inst]} {
    lappend loop_gates $inst
  }
}
set columns [expr {int(ceil(sqrt([llength $loop_gates] * $region_width / $region_height)))}]
set rows [expr {int(ceil(double([llength $loop_gates]) / $columns))}]
set index 0
foreach inst $loop_gates {
  set x [expr {[$core_box xMin] + [dbu [expr {($index % $columns + 0.5) * $region_width / $columns}]]}]
  set y [expr {$center_y + [dbu [expr {(($index / $columns + 0.5) / $rows - 0.5) * $region_height}]]}]
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  incr index
}
puts "loop gates: [llength $loop_gates] between [llength $loop_inputs] inputs and [llength $loop_outputs] outputs"
