source flow/common/settings.tcl
source flow/corsica_pb/settings.tcl
suppress_msg 1212
sta::set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 2}]

# views
# By default each level's netlist and extracted SPEF come from its sign-off
# run. FLAT_VIEWS names a folder of LEVEL.v and LEVEL_CORNER.spef instead,
# as scripts/flat_views.tcl writes them from placed databases.
set views [expr {[info exists ::env(FLAT_VIEWS)] ? $::env(FLAT_VIEWS) : "signoff"}]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat_timing"}]
file mkdir $out

# Figures are written under temporary names and take their own only when the
# run ends, so that a failed run leaves none behind.
file delete -force $out/figures.tsv $out/ports.tsv

proc netlist {level} {
  global views
  if {$views eq "signoff"} {
    return build/signoff/$level/layout/final.v
  }
  return $views/$level.v
}

proc parasitics {level corner} {
  global views corner_tag
  if {$views eq "signoff"} {
    return build/signoff/$level/parasitics/[dict get $corner_tag $corner].spef
  }
  return $views/${level}_$corner.spef
}

set levels [concat $partition_masters [list $design]]
foreach level $levels {
  if {![file exists [netlist $level]]} {
    error "flat timing: no netlist [netlist $level]"
  }
}

# libraries
# The cell libraries come first, so that their units (ps, fF) are the
# session's. The macros have a typical view only, used at both corners.
set macro_libs {}
foreach corner $corners {
  foreach lib $cell_libs($corner) {
    read_liberty $lib
  }
}
foreach macro $partition_macros {
  lappend macro_libs $lib_dir/$macro.lib
  read_liberty $lib_dir/$macro.lib
}

# netlists, partitions first
foreach level $levels {
  read_verilog [netlist $level]
}
link_design $design

# parasitics, one set a corner
# Reading a SPEF file under the corner's name appends it to that set, the
# top's file without a path and each partition's once for every copy.
set figures [open $out/figures.tsv.part w]
puts $figures "views\t$views"
set copies {}
foreach partition $partition_masters {
  foreach cell [get_cells -filter "ref_name == $partition" *] {
    lappend copies [list [get_full_name $cell] $partition]
    puts $figures "copy\t[get_full_name $cell]\t$partition"
  }
}
foreach corner $corners {
  set file [parasitics $design $corner]
  if {[file exists $file]} {
    read_spef -name $corner $file
  } else {
    set file none
  }
  puts $figures "parasitics\t$design\t$corner\t$file"
  foreach copy $copies {
    lassign $copy instance partition
    set file [parasitics $partition $corner]
    if {[file exists $file]} {
      read_spef -name $corner -path $instance $file
    } else {
      set file none
    }
    puts $figures "parasitics\t$instance\t$corner\t$file"
  }
}

# one scene a corner, both in func mode
# The top's functional constraints hold across the hierarchy. The partitions'
# own constraints are not read, so their derate on the typical-only macros is
# set again here.
set_mode func
foreach corner $corners {
  define_scene $corner -mode func -liberty [concat $cell_libs($corner) $macro_libs] -spef $corner
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc constraints/$design.sdc
set_propagated_clock [all_clocks]
foreach macro $partition_macros {
  set_timing_derate -early -cell_delay 0.90 [get_lib_cells */$macro]
  set_timing_derate -late -cell_delay 1.10 [get_lib_cells */$macro]
}

foreach corner $corners {
  sta::redirect_string_begin
  report_parasitic_annotation -name $corner
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "flat timing: no annotation count for $corner"
  }
  puts $figures "unannotated_drivers\t$corner\t$unannotated"
}

# setup and hold
set report $out/flat_timing.rpt
set channel [open $report w]
foreach corner $corners {
  puts $channel [format "%s: setup worst %.1f ps, tns %.1f ps; hold worst %.1f ps, tns %.1f ps" $corner \
    [sta::worst_slack -max -scene $corner] [sta::total_negative_slack -max -scene $corner] \
    [sta::worst_slack -min -scene $corner] [sta::total_negative_slack -min -scene $corner]]
}
close $channel
report_checks -path_delay max -scenes slow -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report
report_checks -path_delay min -scenes fast -group_path_count 10 -endpoint_path_count 1 -digits 1 >> $report

# hold between partitions
# Every path that leaves one partition and enters another, at both corners.
# The end format lists each endpoint once.
proc partition_pins {instance direction} {
  set pins {}
  foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == $direction"] {
    if {[get_name $pin] ne "clk"} {
      lappend pins $pin
    }
  }
  return $pins
}

set boundary $out/flat_boundary_hold.rpt
close [open $boundary w]
foreach from $copies {
  set from_instance [lindex $from 0]
  set outputs [partition_pins $from_instance output]
  foreach to $copies {
    set to_instance [lindex $to 0]
    if {$to_instance eq $from_instance} {
      continue
    }
    set inputs [partition_pins $to_instance input]
    foreach corner $corners {
      set paths [find_timing_paths -path_delay min -scenes $corner -through $outputs -through $inputs \
        -group_path_count 1 -endpoint_path_count 1]
      if {![llength $paths]} {
        continue
      }
      # one path a group, so the worst is taken over the groups
      set slack [expr {1e12 * [tcl::mathfunc::min {*}[lmap path $paths {$path slack}]]}]
      puts $figures [format "boundary_hold\t%s\t%s\t%s\t%.2f" $from_instance $to_instance $corner $slack]
      puts "hold $from_instance to $to_instance at $corner: worst [format %.1f $slack] ps"
      report_checks -path_delay min -scenes $corner -through $outputs -through $inputs \
        -group_path_count 100000 -endpoint_path_count 1 -format end -digits 1 >> $boundary
    }
  }
}

# clock arrivals
# Each flop's clock pin, late and early at every corner, from the clock's
# edge. Macro clock pins and clock gates are no flops.
proc clock_arrivals {pin} {
  set found {}
  foreach side {min max} {
    set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {[regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop\)} [$path tag] -> corner clock]} {
        set time [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time rise])}]
        dict set found $clock $corner $side $time
      }
    }
    $paths finish
  }
  return $found
}

proc instance_of {pin} {
  global copies
  foreach copy $copies {
    if {[string first "[lindex $copy 0]/" [get_full_name $pin]] == 0} {
      return [lindex $copy 0]
    }
  }
  return $::design
}

array set latest {}
array set earliest {}
array set sums {}
foreach pin [all_registers -clock_pins] {
  set cell [get_name [[$pin instance] cell]]
  if {$cell in $partition_macros || [string match ICG* $cell]} {
    continue
  }
  set instance [instance_of $pin]
  dict for {clock by_corner} [clock_arrivals $pin] {
    dict for {corner sides} $by_corner {
      if {![dict exists $sides min] || ![dict exists $sides max]} {
        continue
      }
      foreach side {min max} {
        set time [dict get $sides $side]
        set key $clock,$corner,$side
        if {![info exists latest($key)] || $time > [lindex $latest($key) 0]} {
          set latest($key) [list $time [get_full_name $pin]]
        }
        if {![info exists earliest($key)] || $time < [lindex $earliest($key) 0]} {
          set earliest($key) [list $time [get_full_name $pin]]
        }
      }
      # register mean per copy, midway between early and late as the port
      # budgets count it
      set key $instance,$clock,$corner
      set middle [expr {([dict get $sides min] + [dict get $sides max]) / 2}]
      if {[info exists sums($key)]} {
        lassign $sums($key) total count
        set sums($key) [list [expr {$total + $middle}] [expr {$count + 1}]]
      } else {
        set sums($key) [list $middle 1]
      }
    }
  }
}
foreach key [lsort [array names latest]] {
  lassign [split $key ,] clock corner side
  puts $figures [format "latency\t%s\t%s\t%s\tlatest\t%.2f\t%s" $clock $corner $side {*}$latest($key)]
  puts $figures [format "latency\t%s\t%s\t%s\tearliest\t%.2f\t%s" $clock $corner $side {*}$earliest($key)]
}
foreach key [lsort [array names sums]] {
  lassign [split $key ,] instance clock corner
  lassign $sums($key) total count
  puts $figures [format "register_mean\t%s\t%s\t%s\t%.2f\t%d" $instance $clock $corner [expr {$total / $count}] $count]
}

# partition pins
# Inputs: late arrival at the loads inside, early arrival at the driver
# outside. Outputs: setup and hold required times at the driver inside.
# Each bound is the stricter of the two ends of the pin's wire.
proc data_times {pin property} {
  set found {}
  foreach side {min max} {
    foreach rf {rise fall} {
      set paths [[lindex [$pin vertices] 0] path_iterator $rf $side]
      while {[$paths has_next]} {
        set path [$paths next]
        if {[string match "*(clock prop)*" [$path tag]]} {
          continue
        }
        set corner [lindex [$path tag] 1]
        set time [expr {1e12 * [$path $property]}]
        if {abs($time) > 1e6} {
          continue
        }
        set key $corner,$side
        if {![dict exists $found $key]} {
          dict set found $key $time
        } elseif {($side eq "max") == ($property eq "arrival")} {
          dict set found $key [expr {max([dict get $found $key], $time)}]
        } else {
          dict set found $key [expr {min([dict get $found $key], $time)}]
        }
      }
      $paths finish
    }
  }
  return $found
}

proc merge {times more rule} {
  dict for {key time} $more {
    if {[dict exists $times $key]} {
      set time [expr {$rule eq "max" ? max($time, [dict get $times $key]) : min($time, [dict get $times $key])}]
    }
    dict set times $key $time
  }
  return $times
}

# Required times are found for every pin only on request.
sta::find_requireds
set ports [open $out/ports.tsv.part w]
foreach copy $copies {
  set instance [lindex $copy 0]
  set clock_loads {}
  foreach direction {input output} {
    foreach pin [get_pins -of_objects [get_cells $instance] -filter "direction == $direction"] {
      set inner {}
      set outer {}
      set iterator [$pin connected_pin_iterator]
      while {[$iterator has_next]} {
        set other [$iterator next]
        if {![$other is_leaf]} {
          continue
        }
        if {[string first "$instance/" [get_full_name $other]] == 0} {
          lappend inner $other
        } else {
          lappend outer $other
        }
      }
      $iterator finish
      set name [get_name $pin]
      if {$name eq "clk"} {
        set clock_loads $inner
        continue
      }
      set late {}
      set early {}
      set setup {}
      set hold {}
      if {$direction eq "input"} {
        foreach load $inner {
          if {[$load is_load]} {
            set late [merge $late [data_times $load arrival] max]
          }
        }
        foreach driver $outer {
          if {[$driver is_driver]} {
            set early [merge $early [data_times $driver arrival] min]
          }
        }
      } else {
        foreach driver $inner {
          if {[$driver is_driver]} {
            set required [data_times $driver required]
            set setup [merge $setup [dict filter $required key *,max] min]
            set hold [merge $hold [dict filter $required key *,min] max]
          }
        }
      }
      foreach corner $corners {
        set row [list $instance $name $direction $corner]
        foreach {times side} [list $late max $early min $setup max $hold min] {
          lappend row [expr {[dict exists $times $corner,$side] ? [format %.2f [dict get $times $corner,$side]] : "-"}]
        }
        puts $ports [join $row \t]
      }
    }
  }

  # clock pin arrival, at the first cells inside
  foreach corner $corners {
    set early {}
    set late {}
    foreach load $clock_loads {
      set times [clock_arrivals $load]
      if {[dict exists $times clk $corner min]} {
        lappend early [dict get $times clk $corner min]
        lappend late [dict get $times clk $corner max]
      }
    }
    if {[llength $early]} {
      puts $figures [format "clock_pin\t%s\t%s\t%.2f\t%.2f" $instance $corner \
        [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
    }
  }
}
close $ports
close $figures
file rename -force $out/ports.tsv.part $out/ports.tsv
file rename -force $out/figures.tsv.part $out/figures.tsv
puts [read [open $report] 400]
puts "flat timing: figures in $out/figures.tsv and $out/ports.tsv, reports in $out"
