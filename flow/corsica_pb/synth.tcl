yosys -import

set level corsica_pb
set build_dir build/$level
source flow/common/settings.tcl
source flow/$level/settings.tcl

# elaboration
# The partitions are read only for their ports and stay black boxes.
read_liberty -lib {*}$cell_libs(slow)
foreach macro $partition_macros {
  read_liberty -lib $lib_dir/$macro.lib
}
set slang_args [list --top $design]
foreach module [concat $partition_masters $partition_macros] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $design

# assertions serve simulation only
chformal -remove

# deliberate register copies
# A register whose output wire carries keep is a copy of an equal register,
# and would otherwise be merged with it.
yosys proc
yosys setattr -set keep 1 w:* a:keep %i {%ci1:+$dff[Q]} {t:$dff} %i

# generic synthesis
setattr -set keep 1 t:ICG*
synth -flatten -noabc -top $design
opt -purge

# readable register names
splitnets
yosys rename -wire t:$*DFF*

# registers
set dont_use_args {}
foreach pattern $dont_use_cells {
  lappend dont_use_args -dont_use $pattern
}
dfflibmap -liberty $flop_lib {*}$dont_use_args
opt

# logic
setundef -zero
set constraints_file $build_dir/abc.constr
set channel [open $constraints_file w]
puts $channel "set_driving_cell $abc_driver"
puts $channel "set_load $abc_load_ff"
close $channel
set liberty_args {}
foreach lib $cell_libs(slow) {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -constr $constraints_file -D $clock_period
splitnets
opt_clean -purge

# ties and pass-through buffers
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$min_buffer

# partition parameters
# A hardened partition takes no parameter, and the netlist readers of the
# later stages accept none on a black box.
foreach partition $partition_masters {
  set dump [tee -q -s result.string dump t:$partition]
  set names {}
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    lappend names $name
  }
  foreach name [lsort -unique $names] {
    setparam -unset $name t:$partition
  }
}

check -assert -mapped
tee -q -o $build_dir/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v

# cell count
proc count_cells {pattern} {
  set names [tee -q -s result.string select -list t:$pattern]
  return [llength [split [string trim $names] "\n"]]
}
set report [read [open $build_dir/synth_stat.txt]]
regexp {(\d+) +\S+ +cells\n} $report -> cells
regexp {Chip area for (?:top )?module[^:]*: +([0-9.]+)} $report -> area
set flops [count_cells DFFHQN*]
set gates [count_cells ICG*]
set slvt [count_cells *_ASAP7_75t_SL]
set partitions 0
foreach partition $partition_masters {
  incr partitions [count_cells $partition]
}
set cells [expr {$cells - $partitions}]
puts [format "synth %s: %d cells, %d flops, %d clock gates, %d SLVT (%.1f%%), %.1f um2, %d partitions" \
  $design $cells $flops $gates $slvt [expr {100.0 * $slvt / $cells}] $area $partitions]
