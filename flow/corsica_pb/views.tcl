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

proc read_partition_views {} {
  global partition_masters corners corner_tag
  foreach partition $partition_masters {
    foreach corner $corners {
      set view build/corsica_pb/abstracts/${partition}_[dict get $corner_tag $corner].lib
      if {[file exists $view]} {
        read_liberty -corner $corner $view
      } else {
        puts "no timing view $view: paths through $partition are not timed"
      }
    }
  }
}
