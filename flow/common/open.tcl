set level $::env(LEVEL)
set build_dir build/$level
source flow/common/settings.tcl
source flow/$level/settings.tcl
set_thread_count $::env(THREADS)
set stage_start [clock seconds]

# views
source $platform_dir/liberty_suppressions.tcl
define_corners {*}$corners
foreach corner $corners {
  foreach lib $cell_libs($corner) {
    read_liberty -corner $corner $lib
  }
  foreach macro $macro_masters {
    read_liberty -corner $corner $lib_dir/$macro.lib
  }
}

# Warnings on the SDC (an object that matches nothing) stop the flow.
# After the tree a stage reads the constraints only once its parasitics are
# annotated, because at_mean_arrival takes the register nearest the mean
# clock arrival as the ports' reference. Read before the extracted routes,
# it took a register bus reference 29 ps from the mean, and the flow read
# that bus's input hold as met where sign-off read -11.6 ps.
# A level's budget file, where it has one, follows its constraints, as in
# sign-off, so that every stage times the ports to the budgets by which the
# level is signed off.
proc read_constraints {} {
  global level
  set files [list constraints/$level.sdc]
  if {[file exists constraints/${level}_budgets.sdc]} {
    lappend files constraints/${level}_budgets.sdc
  }
  foreach file $files {
    utl::teeStringBegin
    read_sdc $file
    set messages [utl::teeStringEnd]
    if {[regexp {\[WARNING STA-[0-9]+\][^\n]*} $messages warning]} {
      error "$file: $warning"
    }
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc finish_stage {name} {
  global stage_start
  puts [format "stage %s done in %d s" $name [expr {[clock seconds] - $stage_start}]]
}

proc set_layers {} {
  global rc_script min_routing_layer max_routing_layer min_clock_layer
  source $rc_script
  set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
}
