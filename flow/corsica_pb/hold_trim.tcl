# hold buffers that break setup
# repair_timing -hold undoes a buffer only when it lowers the design's
# worst setup slack, so while other paths miss setup, a hold buffer may take
# a path down to that worst slack. On run repeater-chains the ECO stage's
# repair put an HB4xp67 (139.1 ps at SS, 45.8 ps at FF) on the shared
# branch of the allocator's request[3], whose hold path then had 6.3 ps
# without it, for a 10 ps margin: its setup path went from +77 to -62.0 ps.
# After each hold repair, every new delay cell on a path that misses setup
# is swapped for the next faster cell of its kind (HB4 to HB3, HB2, HB1, then
# a BUFx6f of the same threshold voltage) for as long as its setup path
# still misses and the hold slack at its loads stays at or above zero. A
# swap keeps the nets as they are, which the incremental global route of the
# ECO stage needs (removing a buffer there merges two routes). Only the hold
# margin is given up.
#
# The global-route and ECO stages source this file; the tree stage does
# not. In run full-trim the tree stage's trim (then removing buffers) took
# out 72 hold buffers whose paths held without them, the routed top read
# -14.0 ps of hold at FF (enable-span: -9.1 ps), and the ECO stage's 651
# hold buffers left its router at 3,186 violations. That points to the hold
# margin that the trim gives up at the tree being needed after routing;
# no run without the tree stage's trim has shown it yet.
set hold_trim_steps {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx6f}

proc instance_names {} {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    lappend names [$inst getName] 1
  }
  return $names
}

# the worst slack of one kind (min or max) at a list of pins, with the
# timing brought up to date first
proc pins_worst_slack {pins kind} {
  sta::worst_slack -$kind
  set worst INF
  foreach pin $pins {
    set slack [get_property $pin slack_$kind]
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
    if {![regexp {^(HB[1-4]xp67)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> kind vt]} {
      continue
    }
    set out_pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    if {[llength $out_pin] != 1} {
      error "hold trim: $name has [llength $out_pin] output pins"
    }
    set setup [get_property $out_pin slack_max]
    if {[string is double -strict $setup] && $setup < 0} {
      lappend candidates [list $setup $name $kind $vt]
    }
  }
  set swapped 0
  set kept 0
  foreach candidate [lsort -real -index 0 $candidates] {
    lassign $candidate setup name kind vt
    set cell [get_cells $name]
    set out_pin [get_pins -of_objects $cell -filter "direction == output"]
    set loads {}
    foreach pin [get_pins -of_objects [get_nets -of_objects $out_pin]] {
      if {[get_property $pin direction] eq "input"} {
        lappend loads $pin
      }
    }
    set original ${kind}_ASAP7_75t_$vt
    # earlier swaps may have mended its setup path
    set setup [pins_worst_slack [list $out_pin] max]
    if {$setup eq "INF" || $setup >= 0} {
      continue
    }
    set hold [pins_worst_slack $loads min]
    set best {}
    set steps [lrange $::hold_trim_steps [expr {[lsearch $::hold_trim_steps $kind] + 1}] end]
    foreach step $steps {
      set master ${step}_ASAP7_75t_$vt
      if {[get_lib_cells -quiet */$master] eq ""} {
        continue
      }
      replace_cell $cell [lindex [get_lib_cells */$master] 0]
      set step_hold [pins_worst_slack $loads min]
      set step_setup [pins_worst_slack [list $out_pin] max]
      if {$step_hold eq "INF" || $step_hold < 0} {
        break
      }
      set best [list $master $step_setup $step_hold]
      if {$step_setup >= 0} {
        break
      }
    }
    if {$best eq {}} {
      replace_cell $cell [lindex [get_lib_cells */$original] 0]
      incr kept
      puts [format "hold trim: %s kept as %s (setup %.1f ps, hold %s ps; the next faster cell misses hold)" \
        $name $original $setup [expr {$hold eq "INF" ? "unread" : [format %.1f $hold]}]]
      continue
    }
    lassign $best master best_setup best_hold
    replace_cell $cell [lindex [get_lib_cells */$master] 0]
    incr swapped
    puts [format "hold trim: %s from %s to %s (setup %.1f to %.1f ps, hold at its loads %.1f to %.1f ps)" \
      $name $original $master $setup $best_setup $hold $best_hold]
  }
  puts "hold trim: [llength $candidates] new delay cells on paths that miss setup, $swapped swapped, $kept kept"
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
