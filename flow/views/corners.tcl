# TIMING CORNERS
# The macros have one typical view, read at every corner.
set corner_libs [dict create ss $slow_libs ff [concat $fast_libs $macro_libs]]
set typical_libs {}
foreach vt {LVT RVT SLVT} {
  lappend typical_libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz
  lappend typical_libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz
  lappend typical_libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz
  lappend typical_libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz
  lappend typical_libs $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
dict set corner_libs tt [concat $typical_libs $macro_libs]
