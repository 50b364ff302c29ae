set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# threshold voltages
# The first flavor gives the flops, ties and clock buffers, so it must not be SLVT.
set vt_flavors {LVT RVT SLVT}
set vt_suffix [dict create LVT L RVT R SLVT SL]
set primary_suffix [dict get $vt_suffix [lindex $vt_flavors 0]]

# libraries by corner
set corners {slow fast}
set corner_tag [dict create slow SS fast FF]
foreach corner $corners {
  set tag [dict get $corner_tag $corner]
  set cell_libs($corner) {}
  foreach vt $vt_flavors {
    lappend cell_libs($corner) \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
  }
}
set flop_lib $lib_dir/asap7sc7p5t_SEQ_[lindex $vt_flavors 0]_SS_nldm_220123.lib

set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt $vt_flavors {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_[dict get $vt_suffix $vt]_1x_220121a.lef
}

# cells kept out of synthesis
# Small drives ease congestion. Every flop must map to DFFHQNx1 or x2, the
# ones with a scan twin, and latches must fail to map.
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFHQNx3_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHL* DLL* SDF*
}

# cells kept out of repair
set dont_use_repair {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFHQNx3_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* DHL* DLL*}

set tie_high "TIEHIx1_ASAP7_75t_$primary_suffix H"
set tie_low "TIELOx1_ASAP7_75t_$primary_suffix L"
set min_buffer "BUFx2_ASAP7_75t_$primary_suffix A Y"
set abc_driver BUFx2_ASAP7_75t_R
set abc_load_ff 3.898

# scan
set flop_masters {DFFHQNx1 DFFHQNx2}
set scan_master SDFHx1

# repair
# A fanout limit makes repair build trees for scan_en, the reset and the
# clock gate enables, which reach thousands of flops.
set max_fanout 24

# clock tree
# The macros hang on a branch of their own that reaches them this far ahead
# of the mean register arrival.
set clock_root_buffer BUFx12_ASAP7_75t_$primary_suffix
set clock_buffers [list BUFx4_ASAP7_75t_$primary_suffix BUFx8_ASAP7_75t_$primary_suffix BUFx12_ASAP7_75t_$primary_suffix]
# Large leaf clusters keep the trees under the clock gates shallow.
set clock_tree_options {-sink_clustering_size 30 -sink_clustering_max_diameter 60}
set macro_clock_buffer BUFx4_ASAP7_75t_$primary_suffix
set macro_clock_lead 60.0
set hold_margin 10.0

# global route
# The bank's channels carry each macro pair's nets on M3 and M5 alone, so the
# vertical layers keep three quarters of their tracks.
set routing_adjustments {M2 0.5 M3 0.25 M4 0.4 M5 0.25}

# fill
set fill_cells {}
foreach vt $vt_flavors {
  set suffix [dict get $vt_suffix $vt]
  lappend fill_cells FILLERxp5_ASAP7_75t_$suffix FILLER_ASAP7_75t_$suffix
}

# rows and taps
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_$primary_suffix
set tap_distance 25

# parasitics estimate
set rc_script $platform_dir/setRC.tcl
