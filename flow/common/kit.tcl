# ASAP7 views and cells

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach vt_tag {R L SL} {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${vt_tag}_1x_220121a.lef
}
set macro_masters {fakeram_256x64 fakeram_256x128}

# Liberty by corner
proc corner_libraries {corner} {
  global lib_dir macro_masters
  set files {}
  foreach vt {RVT LVT SLVT} {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # the SRAMs ship one view, used at both corners
  foreach master $macro_masters {
    lappend files $lib_dir/$master.lib
  }
  # hardened partitions, at the level that places them
  global partitions partition_views
  if {[info exists partitions]} {
    foreach master $partitions {
      lappend files $partition_views/$master/${master}_$corner.lib
    }
  }
  return $files
}

set site asap7sc7p5t
set row_height 0.270
set site_width 0.054
set tap_master TAPCELL_ASAP7_75t_R
set tap_reach 30.0
set lockup_master DLLx1_ASAP7_75t_R
set port_buffer_master BUFx2_ASAP7_75t_R
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4* DFFASRHQN*}
set fill_masters {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R}

# Outlines snap to these, whole multiples of the M4 and M5 pitch (0.048 um
# on both). A partition that is placed mirrored adds half a pitch to each
# side, so that its tracks mirror onto themselves (tile floorplan).
set outline_step_x 0.432
set outline_step_y 2.160
set track_pitch_m4m5 0.048
