# clock figures
# Late arrivals are the slow corner's and early ones the fast corner's.
set report_file $build_dir/4_cts_clock.rpt
set channel [open $report_file w]

proc spread {values} {
  return [format "mean %.1f, min %.1f, max %.1f ps" [mean $values] \
    [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set late [clock_arrivals arrival_max_rise]
set early [clock_arrivals arrival_min_rise]
set register_mean [mean $late]
puts $channel "registers: [llength $late]"
puts $channel "insertion delay at SS, late: [spread $late]"
puts $channel "insertion delay at FF, early: [spread $early]"
puts $channel [format "skew at SS: %.1f ps, at FF: %.1f ps" \
  [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
  [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
foreach corner $corners {
  puts $channel [format "mean register arrival at %s: %.1f ps" $corner [mean_clock_arrival clk $corner]]
}

# registers that drive each macro, traced back through gates
proc driving_registers {inst} {
  set queue {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend queue [$iterm getNet]
    }
  }
  set seen [dict create]
  set registers {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {[dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      if {[[$driver getMaster] isSequential]} {
        lappend registers $driver
        continue
      }
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend queue [$input getNet]
        }
      }
    }
  }
  return [lsort -unique $registers]
}

puts $channel "macro clock pins against the registers that drive them (SS, late):"
set leads {}
foreach iterm $macro_clock_pins {
  set inst [$iterm getInst]
  set pin [get_pins "[$inst getName]/[[$iterm getMTerm] getName]"]
  set arrival [get_property $pin arrival_max_rise]
  set driver_arrivals {}
  foreach register [driving_registers $inst] {
    if {[$register findITerm CLK] ne "NULL"} {
      lappend driver_arrivals [get_property [get_pins "[$register getName]/CLK"] arrival_max_rise]
    }
  }
  set lead [expr {[mean $driver_arrivals] - $arrival}]
  lappend leads $lead
  puts $channel [format "  %s: %.1f ps, %d drivers at %s, lead %.1f ps" [get_full_name $pin] $arrival \
    [llength $driver_arrivals] [spread $driver_arrivals] $lead]
}

# hold buffers
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
puts $channel [format "hold buffers: %d, %.1f um2, %.2f%% of %.1f um2 cell area" \
  $hold_buffers $hold_area [expr {100 * $hold_area / $cell_area}] $cell_area]

# slack
foreach corner $corners {
  puts $channel [format "%s: setup worst %.1f ps, tns %.1f ps; hold worst %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
    [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $channel

report_clock_skew -setup -digits 1 > $build_dir/4_cts_skew.rpt
report_clock_skew -hold -digits 1 >> $build_dir/4_cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -corner slow -digits 1 \
  > $build_dir/4_cts_timing.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -corner fast -digits 1 \
  >> $build_dir/4_cts_timing.rpt

puts [read [open $report_file]]
puts [format "cts %s: macro lead %.1f to %.1f ps" $design [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]]
