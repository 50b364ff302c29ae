# partition views
# Abstracts come from the partitions' placed databases, one Liberty view per
# corner. Without them the partitions' own views are used where they exist.
set partition_lefs {}
foreach partition $partition_masters {
  lappend partition_lefs [lindex [glob -nocomplain build/corsica_pb/abstracts/$partition.lef] 0]
}
if {[info exists ::env(PARTITION_LEFS)]} {
  set partition_lefs $::env(PARTITION_LEFS)
}
foreach lef $partition_lefs {
  if {$lef eq "" || ![file exists $lef]} {
    error "partition abstracts missing: $partition_lefs"
  }
}

# Placement times the partitions with ideal clocks, from their placed
# databases. From the clock tree on, the views come from the partitions'
# built trees, with each partition's mean register arrival beside them.
if {![info exists abstract_stage]} {
  set abstract_stage placed
}
set view_dir [dict get {placed build/corsica_pb/abstracts built build/corsica_pb/abstracts/built} $abstract_stage]
if {$abstract_stage eq "built"} {
  foreach partition $partition_masters {
    set latency_file $view_dir/${partition}_clock.tcl
    if {![file exists $latency_file]} {
      error "no clock latency of $partition in $latency_file"
    }
    source $latency_file
  }
}

# The flow reads each partition's budget views (abstracts.tcl,
# budget_views.py): the pins' setup and hold arcs and its outputs' delays
# are the partition's port budgets, the latest for setup (-max) and the
# earliest for hold (-min).
proc read_partition_views {} {
  global partition_masters corners corner_tag view_dir
  foreach partition $partition_masters {
    foreach corner $corners {
      set view $view_dir/${partition}_[dict get $corner_tag $corner]
      if {[file exists ${view}_budget_max.lib] && [file exists ${view}_budget_min.lib]} {
        read_liberty -corner $corner -max ${view}_budget_max.lib
        read_liberty -corner $corner -min ${view}_budget_min.lib
      } elseif {$::abstract_stage eq "built"} {
        error "no budget views ${view}_budget_max.lib and _min.lib"
      } else {
        puts "no budget views ${view}_budget_*.lib: paths through $partition are not timed"
      }
    }
  }
}
