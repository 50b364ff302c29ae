set level $::env(LEVEL)
set build_dir build/$level
source flow/common/settings.tcl
source flow/$level/settings.tcl

# One corner a session: with several loaded, every view gets the slow
# clock-to-output.
set corner $::env(ABSTRACT_CORNER)
# The flow times slow and fast only. Sign-off also reads a typical view,
# from the kit's TT libraries of the same cells.
if {$corner eq "typical"} {
  set tag TT
  set libs [string map {_SS_ _TT_} $cell_libs(slow)]
} else {
  set tag [dict get $corner_tag $corner]
  set libs $cell_libs($corner)
}
source $platform_dir/liberty_suppressions.tcl
foreach lib $libs {
  read_liberty $lib
}
foreach macro $macro_masters {
  read_liberty $lib_dir/$macro.lib
}
# The placed database gives ideal-clock views for the top's placement, and
# the final database, on its extracted parasitics, the views for the top's
# tree and later stages and those that the top's sign-off reads. The top
# balances its own registers to the partitions' registers, and the
# allocator's final tree reaches them 24 ps later than its tree did at the
# clock-tree stage (286.2 against 262.4 ps at SS).
set stage $::env(ABSTRACT_STAGE)
set purpose $::env(ABSTRACT_VIEWS)
read_db $build_dir/$stage.odb
set built [expr {$stage ne "3_place"}]
set final [expr {$stage eq "6_final"}]
if {$built} {
  set ::clock_tree_built 1
}

# constraints without driving cells
# write_timing_model folds the clock port's driver into every arc, so the
# partition's constraints are read with set_driving_cell turned off.
rename set_driving_cell driving_cell_off
proc set_driving_cell {args} {}
read_sdc constraints/$level.sdc
rename set_driving_cell {}
rename driving_cell_off set_driving_cell

if {$final} {
  read_spef $build_dir/6_final.spef
} else {
  source $rc_script
  estimate_parasitics -placement
}

set views [dict get {placed build/corsica_pb/abstracts built build/corsica_pb/abstracts/built
  final build/corsica_pb/abstracts/final} $purpose]
file mkdir $views
write_timing_model -library_name ${level}_$tag $views/${level}_$tag.lib

# input slew limit
# The written view has no transition limit on its inputs, so the top's
# repair left a net into both east banks at 1,245 ps of slew. The sign-off
# views take the 320 ps that the kit's cells allow at an output (the view's
# time unit is 1 ps). The flow's views take 100 ps: at 352 ps the first
# cell behind an east bank's write data pin took 339 ps (flat timing, run
# second-closure), which the bank's budget, timed from a four-finger
# buffer at its pin, does not allow for.
set input_slew_limit [expr {$purpose eq "final" ? 320 : 100}]
set channel [open $views/${level}_$tag.lib]
set liberty [read $channel]
close $channel
set inputs [regsub -all {(\n *)direction : input;} $liberty "&\\1max_transition : $input_slew_limit;" liberty]
if {$inputs == 0} {
  error "view of $level: no input pin to limit"
}
set channel [open $views/${level}_$tag.lib w]
puts -nonewline $channel $liberty
close $channel
if {$corner eq "slow" && $purpose eq "placed"} {
  write_abstract_lef -bloat_occupied_layers $views/$level.lef
  # The global router reads a block's obstruction on its highest layer as a
  # partial blockage of the layer above too: with M5 in the abstracts, M6
  # kept 2.26 of its 3.94 million track edges over the die, and without it
  # all of them. M5 leaves the abstract here, and the top puts the same
  # rectangle back as a routing blockage of its own (partitions.tcl), which
  # the detailed router honours alike.
  set channel [open $views/$level.lef]
  set lef [read $channel]
  close $channel
  set top_layer $max_routing_layer
  set pattern "\n    LAYER $top_layer ;\n     RECT \[^\n\]*\n(?=  END\n)"
  if {[regsub $pattern $lef "\n" lef] != 1} {
    error "abstract of $level: no single $top_layer obstruction to move"
  }
  set channel [open $views/$level.lef w]
  puts -nonewline $channel $lef
  close $channel
}

# The top balances its registers to this mean arrival behind the clock pin.
set latency 0.0
if {$built && $corner ne "typical"} {
  set latency [format %.1f [mean_clock_arrival clk]]
  set channel [open $views/${level}_clock.tcl a]
  puts $channel "set partition_latency($level,$corner) $latency"
  close $channel
}

# budget views
# The top's flow times the partitions' pins against their port budgets,
# counted from this mean arrival (budget_views.py), not against the paths
# inside them: the flow's corners read these, sign-off the views above.
if {$purpose ne "final" && $corner ne "typical"} {
  exec /usr/bin/python3 flow/corsica_pb/budget_views.py $level $views/${level}_$tag.lib $latency signoff/$level.toml \
    $views/${level}_${tag}_budget_max.lib $views/${level}_${tag}_budget_min.lib >@ stdout 2>@ stderr
}
