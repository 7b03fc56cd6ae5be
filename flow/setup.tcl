# ==========================================================================
# setup.tcl
# Libraries, cell use and wire models of the flow
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir  $platform/lib/NLDM

# --------------------------------------------------------------------------
# Libraries
# --------------------------------------------------------------------------

# Slow corner, LVT and SLVT
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_SS_nldm_*]
  }
}

# Port driver named by the constraints, timing only
read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz

# SRAMs, typical view only
read_liberty $lib_dir/fakeram7_128x64.lib
read_liberty $lib_dir/fakeregfile_128x64.lib

# --------------------------------------------------------------------------
# Cell use and wires, once the design is loaded
# --------------------------------------------------------------------------

proc setup_design {} {
  global platform

  # DFFHQx4 has no scan twin, and the *xp* and *x1p* cells congest the rows.
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_R}

  source $platform/setRC.tcl

  # The platform leaves M8 and M9 without resistance, which stops the grid
  # analysis (PSM-0021). Values from the extraction rules.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # M8 and M9 carry power only
  set_routing_layers -signal M2-M7 -clock M4-M7
}
