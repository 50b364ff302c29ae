# drivers too weak for their routed wires
# The ECO stage's slew repair stops on a routed net (RSZ-0074). A buffer or
# inverter whose load pins come within slew_driver_margin of the slew limit
# at the slow corner is therefore swapped for the weakest cell of its kind
# and threshold voltage with at least half as much drive again. On run
# eco-reference's finished top a BUFx6f (place20030) drove 150 um to
# _14782_/A at 322.7 ps at sign-off, and 303.0 ps as a BUFx10 on the same
# wires.
set slew_driver_limit 320.0
set slew_driver_margin 20.0

proc stronger_driver {master_name} {
  global dont_use_repair
  if {![regexp {^(BUF|INV)x([0-9]+)(p[0-9]+)?(f?)_(.*)$} $master_name -> kind drive fraction fast suffix]} {
    return ""
  }
  set current [expr {$drive + ($fraction eq "" ? 0.0 : "0.[string range $fraction 1 end]")}]
  set best ""
  set best_drive 1e9
  foreach cell [get_lib_cells */${kind}x*_$suffix] {
    set name [get_name $cell]
    if {![regexp "^${kind}x(\[0-9\]+)(p\[0-9\]+)?f?_" $name -> other other_fraction]} {
      continue
    }
    set skip 0
    foreach pattern $dont_use_repair {
      if {[string match $pattern $name]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set value [expr {$other + ($other_fraction eq "" ? 0.0 : "0.[string range $other_fraction 1 end]")}]
    if {$value >= 1.5 * $current && $value < $best_drive} {
      set best $name
      set best_drive $value
    }
  }
  return $best
}

proc upsize_slew_drivers {{apply 1}} {
  global slew_driver_limit slew_driver_margin
  set block [ord::get_db_block]
  set threshold [expr {$slew_driver_limit - $slew_driver_margin}]
  set swapped 0
  set kept 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK}} {
      continue
    }
    set driver ""
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        continue
      }
      set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
      if {[llength $pin] == 0} {
        continue
      }
      set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
      if {$slew > $worst} {
        set worst $slew
      }
    }
    if {$driver eq "" || $worst <= $threshold} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set stronger [stronger_driver $master]
    if {$stronger eq ""} {
      incr kept
      puts [format "eco: %s (%s) drives %.1f ps on %s, no stronger cell of its kind" [$inst getName] $master $worst [$net getName]]
      continue
    }
    puts [format "eco: %s (%s) drives %.1f ps on %s, now %s" [$inst getName] $master $worst [$net getName] $stronger]
    if {$apply} {
      replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */$stronger] 0]
    }
    incr swapped
  }
  puts "eco: $swapped drivers swapped for stronger ones against slew, $kept without one"
}
