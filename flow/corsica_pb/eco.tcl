# The top's ECO stage: the common stage (flow/common/eco.tcl) with the
# router's retry for pin access (flow/common/eco_retry.tcl).

source flow/common/eco_retry.tcl
source flow/corsica_pb/slew_drivers.tcl

# parasitics of new nets
# The common stage repairs on the extracted parasitics alone, so the nets
# that its repairs make have none (EST-0027) and are timed as ideal wires.
# On run enable-span the ECO stage put an HB4xp67 behind ingress_valid[2]'s
# port buffer that, once routed, drove 13.1 fF at 311 ps of slew (286 ps of
# delay), and the top's worst setup path went from -46.6 to -186.9 ps. At
# the top, the first repair therefore estimates every net from the
# placement and then reads the extraction again over it, so that the nets
# that were routed keep their extracted parasitics and the nets that the
# repairs make or change get the placement's estimate.
rename repair_design eco_repair_design_extracted
proc repair_design {args} {
  global build_dir corners
  if {![info exists ::eco_new_nets_estimated]} {
    set ::eco_new_nets_estimated 1
    estimate_parasitics -placement
    foreach corner $corners {
      read_spef -corner $corner $build_dir/5_3_eco.spef
    }
    puts "eco: new nets take the placement's estimate, routed nets keep their extraction"
  }
  set failed [catch {uplevel 1 [list eco_repair_design_extracted {*}$args]} message]
  upsize_slew_drivers
  if {$failed} {
    error $message
  }
  return $message
}

source flow/corsica_pb/hold_trim.tcl

# setup repair without buffer removal
# With the new nets estimated, the setup repair's first move took a buffer
# out, and the incremental global route stopped on merging the two nets'
# routes (GRT-0703, run enable-span's database). The top's ECO stage keeps
# every buffer, as its earlier stages do.
rename repair_timing eco_repair_timing_buffers
proc repair_timing {args} {
  if {"-setup" in $args && "-skip_buffer_removal" ni $args} {
    lappend args -skip_buffer_removal
  }
  return [uplevel 1 [list eco_repair_timing_buffers {*}$args]]
}

source flow/common/eco.tcl
