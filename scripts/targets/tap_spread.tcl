source flow/common/open.tcl
source scripts/targets/target.tcl
set name corsica_pb.tap_spread_ps
if {[catch {source flow/$level/views.tcl} message]} {
  target_cannot_run $name $message
}

# The top's clock tree database, or the one named by TARGET_DB.
set database [expr {[info exists ::env(TARGET_DB)] ? $::env(TARGET_DB) : "$build_dir/4_cts.odb"}]
if {![file exists $database]} {
  target_cannot_run $name "no clock tree database $database"
}
read_partition_views
read_db $database
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_layers
estimate_parasitics -placement
set block [ord::get_db_block]

# taps: the clock pin of every partition
set taps {}
set clock_net [[$block findBTerm clk] getNet]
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

# arrival of the rising clock edge, late and early at every corner
report_worst_slack -max -digits 1
set arrivals [dict create]
foreach tap $taps {
  set vertex [lindex [[get_pins $tap] vertices] 0]
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ clk \^ \(clock prop\)} [$path tag] -> corner]} {
        dict set arrivals $corner $side $tap [expr {1e12 * [$path arrival]}]
      }
    }
    $paths finish
  }
}

# spread under each derate at each corner
set worst -1
foreach corner $corners {
  foreach side {max min} {
    if {![dict exists $arrivals $corner $side] || [dict size [dict get $arrivals $corner $side]] != [llength $taps]} {
      target_cannot_run $name "no propagated clk arrival at every tap at $corner ($side)"
    }
    set times [dict get $arrivals $corner $side]
    set spread [expr {[tcl::mathfunc::max {*}[dict values $times]] - [tcl::mathfunc::min {*}[dict values $times]]}]
    puts [format "%s, %s: spread %.1f ps (%s)" $corner [expr {$side eq "max" ? "late" : "early"}] $spread \
      [join [lmap {tap time} $times {format "%s %.1f" $tap $time}] ", "]]
    set worst [expr {max($worst, $spread)}]
  }
}
set limit [target_limit tap_spread max_ps]
target_report $name $worst $limit [expr {$worst <= $limit}]
