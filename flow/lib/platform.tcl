# ASAP7 platform views
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set vt_list {LVT RVT SLVT}
set vt_tags {L R SL}

# Read the technology, cell and SRAM abstracts
proc read_platform_lefs {} {
  global platform_dir vt_tags
  read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
  foreach tag $vt_tags {
    read_lef $platform_dir/lef/asap7sc7p5t_28_${tag}_1x_220121a.lef
  }
  read_lef $platform_dir/lef/fakeram_256x64.lef
}

# Read one corner's Liberty: slow (SS, 0.63 V, 100 C), typical (TT) or fast (FF). With
# several corners defined, the views go to the corner of the same name.
proc read_platform_libs {corner {corner_args {}}} {
  global lib_dir vt_list
  set process [dict get {slow SS typical TT fast FF} $corner]
  foreach vt $vt_list {
    foreach lib [glob $lib_dir/asap7sc7p5t_{AO,OA,SIMPLE}_${vt}_${process}_nldm_211120.lib.gz] {
      read_liberty {*}$corner_args $lib
    }
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz
    read_liberty {*}$corner_args $lib_dir/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  read_liberty {*}$corner_args $lib_dir/fakeram_256x64.lib
}

# Apply wire parasitics and cells kept from the resizer
proc set_flow_parasitics {} {
  global platform_dir
  source $platform_dir/setRC.tcl
}

proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DFFLQN* DHL* DLL* TIE*}
}

# Route the platform's tracks and layer capacity
proc make_platform_tracks {} {
  global platform_dir
  source $platform_dir/openRoad/make_tracks.tcl
}
