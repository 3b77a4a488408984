set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set tech_lef $platform_dir/lef/asap7_tech_1x_201209.lef
set site asap7sc7p5t
set row_height 0.270
set site_width 0.054

# synthesis maps to RVT and LVT only; SLVT is kept for late repair
set vts {RVT LVT}
set vt_tags {RVT R LVT L SLVT SL}

proc kit_libs {corner vts} {
  global lib_dir
  set files {}
  foreach vt $vts {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      # FF SIMPLE has two releases, the older one matches the other groups
      lappend files [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_2*.lib*]] 0]
    }
  }
  return $files
}

set cell_lefs {}
foreach vt $vts {
  lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_[dict get $vt_tags $vt]_1x_220121a.lef
}

set macro_names {fakeram_256x128 fakeram_256x64 fakeregfile_128x64}
set macro_lefs {}
set macro_libs {}
foreach macro $macro_names {
  lappend macro_lefs $platform_dir/lef/$macro.lef
  lappend macro_libs $lib_dir/$macro.lib
}

# DFFHQx4 and the other flops below have no scan twin, so every flop
# that synthesis leaves can be swapped to an SDFH cell later
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set min_buffer {BUFx2_ASAP7_75t_R A Y}
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

set wire_rc_file $platform_dir/setRC.tcl
set track_file $platform_dir/openRoad/make_tracks.tcl
