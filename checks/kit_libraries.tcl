# ASAP7 Liberty of one corner (SS, TT or FF): every Vt, then the SRAMs

proc kit_libraries {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt {RVT LVT SLVT} {
    foreach group {AO OA SIMPLE} {
      lappend files $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  # The SRAMs ship a typical view only, which serves every corner.
  lappend files $lib_dir/fakeram_256x64.lib $lib_dir/fakeram_256x128.lib
  foreach file $files {
    if {![file exists $file]} {
      error "missing Liberty $file"
    }
  }
  return $files
}
