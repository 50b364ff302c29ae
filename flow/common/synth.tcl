yosys -import

set level $::env(LEVEL)
set build_dir build/$level
source flow/common/settings.tcl
source flow/$level/settings.tcl

# libraries and macros
read_liberty -lib {*}$cell_libs(slow)
foreach macro $macro_masters {
  read_liberty -lib $lib_dir/$macro.lib
}

# elaboration
set slang_args [list --top $design]
foreach macro $macro_masters {
  lappend slang_args --blackboxed-module $macro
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
# Clock gates are instantiated cells of the kit and must survive every sweep.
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
puts [format "synth %s: %d cells, %d flops, %d clock gates, %d SLVT (%.1f%%), %.1f um2" \
  $design $cells $flops $gates $slvt [expr {100.0 * $slvt / $cells}] $area]
