source flow/common/settings.tcl
source flow/$::env(LEVEL)/settings.tcl
source scripts/targets/target.tcl
set name corsica_pb.tap_spread_ps
set level $::env(LEVEL)
set build_dir build/$level

# The top's clock tree database, or the one named by TARGET_DB.
set database [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : "$build_dir/4_cts.odb"}]
if {![file exists $database]} {
  target_cannot_run $name "no clock tree database $database"
}

# One session a corner
# With both corners loaded, the divided clock's latency mixes them, so each
# corner is read in a session of its own, as sign-off reads it.
if {![info exists ::env(TARGET_CORNER)]} {
  set worst -1
  foreach corner $corners {
    if {[catch {exec env TARGET_CORNER=$corner openroad -no_init -no_splash -exit [info script] 2>@1} output]} {
      puts $output
      target_cannot_run $name "the $corner session stopped"
    }
    set found 0
    foreach line [split $output \n] {
      if {[regexp {^spread (\S+) (\S+) ([0-9.]+) ps} $line -> at side spread]} {
        puts $line
        set worst [expr {max($worst, $spread)}]
        incr found
      }
    }
    if {$found != 2} {
      puts $output
      target_cannot_run $name "no late and early spread at $corner"
    }
  }
  set limit [target_limit tap_spread max_ps]
  target_report $name $worst $limit [expr {$worst <= $limit}]
}

set corner $::env(TARGET_CORNER)
set tag [dict get $corner_tag $corner]
source $platform_dir/liberty_suppressions.tcl
foreach lib $cell_libs($corner) {
  read_liberty $lib
}
set views build/corsica_pb/abstracts/built
foreach partition $partition_masters {
  set view $views/${partition}_$tag.lib
  if {![file exists $view]} {
    target_cannot_run $name "no timing view $view"
  }
  read_liberty $view
}
read_db $database
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
source $rc_script
# The top's clock nets are estimated on M6, as the clock tree stage does.
set_wire_rc -clock -layer M6
estimate_parasitics -placement
set block [ord::get_db_block]

# taps: the clock pin of every partition
set taps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set tap [$inst findITerm clk]
  if {$tap eq "NULL" || [$tap getNet] eq "NULL"} {
    target_cannot_run $name "[$inst getName] has no connected clock pin"
  }
  lappend taps "[$inst getName]/clk"
}
if {[llength $taps] != 5} {
  target_cannot_run $name "[llength $taps] partition clock pins, not five"
}

# rising edge, late and early
foreach {side property} {late arrival_max_rise early arrival_min_rise} {
  set times {}
  foreach tap $taps {
    set time [get_property [get_pins $tap] $property]
    if {![string is double -strict $time] || $time < -1e6 || $time > 1e6} {
      target_cannot_run $name "no clock arrival at $tap ($side)"
    }
    lappend times $tap $time
  }
  set values [dict values $times]
  set spread [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
  puts [format "spread %s %s %.1f ps (%s)" $corner $side $spread \
    [join [lmap {tap time} $times {format "%s %.1f" $tap $time}] ", "]]
}
