# hold buffers that break setup
# repair_timing -hold undoes a buffer only when it lowers the design's
# worst setup slack, so while other paths miss setup, a hold buffer may take
# a path down to that worst slack. On run repeater-chains the ECO stage's
# repair put an HB4xp67 (139.1 ps at SS, 45.8 ps at FF) on the shared
# branch of the allocator's request[3], whose hold path then had 6.3 ps
# without it, for a 10 ps margin: its setup path went from +77 to -62.0 ps.
# After each hold repair, every new hold buffer on a path that misses setup
# is taken out again where the hold slack at its loads stays at or above
# hold_trim_floor without it (its slack through the buffer's output less
# the buffer's earliest delay), so that only the hold margin is given up.
set hold_trim_floor 2.0

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend names [$inst getName] 1
  }
  return $names
}

# the worst hold slack at a list of pins, after the timing is brought up
# to date
proc load_hold_slack {loads} {
  sta::worst_slack -min
  set worst INF
  foreach load $loads {
    set slack [get_property [get_pins $load] slack_min]
    if {[string is double -strict $slack] && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc trim_hold_buffers {before} {
  set block [ord::get_db_block]
  set candidates {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] || ![string match hold* $name]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} {
      error "hold trim: $name has no output"
    }
    set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if {[llength $pin] != 1} {
      error "hold trim: $name has [llength $pin] output pins"
    }
    set setup [get_property $pin slack_max]
    if {$setup eq "" || $setup eq "INF"} {
      continue
    }
    if {$setup < 0} {
      lappend candidates [list $setup $name]
    }
  }
  set removed 0
  set kept 0
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate setup name
    set inst [$block findInst $name]
    set output_net [[$inst getFirstOutput] getNet]
    if {[llength [$output_net getBTerms]] > 0} {
      continue
    }
    # the hold slack at its loads without it: the slack through its output
    # less its own earliest delay
    set cell [get_cells $name]
    set in_pin [get_pins -of_objects $cell -filter "direction == input"]
    set out_pin [get_pins -of_objects $cell -filter "direction == output"]
    # earlier removals may have mended its setup path
    set setup [get_property $out_pin slack_max]
    if {![string is double -strict $setup] || $setup >= 0} {
      continue
    }
    set hold [get_property $out_pin slack_min]
    set delay INF
    foreach edge {rise fall} {
      set a [get_property $in_pin arrival_min_$edge]
      set y [get_property $out_pin arrival_min_$edge]
      if {[string is double -strict $a] && [string is double -strict $y] && ($delay eq "INF" || $y - $a < $delay)} {
        set delay [expr {$y - $a}]
      }
    }
    if {![string is double -strict $hold] || $delay eq "INF"} {
      incr kept
      puts [format "hold trim: %s kept (setup %.1f ps, no hold path through it read)" $name $setup]
      continue
    }
    set without [expr {$hold - $delay}]
    if {$without < $::hold_trim_floor} {
      incr kept
      puts [format "hold trim: %s kept (setup %.1f ps, hold %.1f ps, %.1f ps without it)" $name $setup $hold $without]
      continue
    }
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $inst && [$iterm isInputSignal]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set location [list [microns [$box xMin]] [microns [$box yMin]]]
    set worst_before [sta::worst_slack -min]
    remove_buffers $cell
    if {[$block findInst $name] ne "NULL"} {
      incr kept
      puts [format "hold trim: %s kept (setup %.1f ps; the resizer does not remove it)" $name $setup]
      continue
    }
    # The estimate leaves out the wire that the two nets become, so the
    # hold slack is read again, at the loads and over the design, and a
    # buffer whose removal misses hold at its loads or worsens the design's
    # worst hold below zero goes back in.
    set worst_after [sta::worst_slack -min]
    set after [load_hold_slack $loads]
    if {($after ne "INF" && $after < 0) || $worst_after < min($worst_before, 0.0) - 0.05} {
      set net [get_nets -of_objects [get_pins [lindex $loads 0]]]
      insert_buffer -buffer_cell $master -net $net -load_pins [get_pins $loads] -location $location -buffer_name $name
      incr kept
      puts [format "hold trim: %s put back (setup %.1f ps, hold %.1f ps; %.1f ps estimated, %s ps read at its loads and %.1f ps over the design without it, %.1f ps with it again)" \
        $name $setup $hold $without [expr {$after eq "INF" ? "no path" : [format %.1f $after]}] $worst_after [sta::worst_slack -min]]
    } else {
      incr removed
      puts [format "hold trim: %s removed (setup %.1f ps, hold %.1f ps; %.1f ps estimated, %s ps read at its loads and %.1f ps over the design without it)" \
        $name $setup $hold $without [expr {$after eq "INF" ? "no path" : [format %.1f $after]}] $worst_after]
    }
  }
  puts "hold trim: [llength $candidates] new hold buffers on paths that miss setup, $removed removed, $kept kept"
}

# The top's stages call repair_timing as before; a hold repair is followed
# by the trim.
if {[info commands repair_timing_untrimmed] eq ""} {
  rename repair_timing repair_timing_untrimmed
  proc repair_timing {args} {
    if {"-hold" ni $args} {
      return [uplevel 1 [list repair_timing_untrimmed {*}$args]]
    }
    set before [instance_names]
    set failed [catch {uplevel 1 [list repair_timing_untrimmed {*}$args]} message options]
    trim_hold_buffers $before
    return -options $options $message
  }
}
