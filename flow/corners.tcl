# ==========================================================================
# corners.tcl
# Slow and fast corners of the back-end stages
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# The placement set-up reads the slow corner only. The same libraries are
# read here for each corner, because repair must see hold at the fast one.
define_corners slow fast
foreach corner {slow fast} process {SS FF} {
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SEQ SIMPLE} {
      read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*]
    }
  }
  read_liberty -corner $corner [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_${process}_nldm_*]
  read_liberty -corner $corner $lib_dir/fakeram7_128x64.lib
  read_liberty -corner $corner $lib_dir/fakeregfile_128x64.lib
}

# Cell use and wire resistance, once the database is read
proc setup_back_end {} {
  global platform
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}
  source $platform/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}
