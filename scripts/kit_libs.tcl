# Liberty files of the kit at one corner (SS, TT or FF)
# The standard cells of the three VT flavours come first, since OpenSTA
# takes the SDC's ps and fF from the first library read, then the SRAM's
# one view, used at every corner. The project's checks and the hand-off
# read them through this list; the flow's stages read the same files in
# read_timing_views (flow/common.tcl).
proc kit_libs {corner} {
  set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libs {}
  foreach vt {RVT LVT SLVT} {
    lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  lappend libs $lib_dir/fakeram_256x128.lib
  return $libs
}
