# ==========================================================================
# image.tcl
# Picture of the placed design
# ==========================================================================

read_db $::env(MAU_RESULTS)/3_place.odb

proc save_picture {} {
  gui::fit
  gui::set_display_controls "*"                        visible false
  gui::set_display_controls "Instances/*"              visible true
  gui::set_display_controls "Layers/*"                 visible true
  gui::set_display_controls "Nets/*"                   visible true
  gui::set_display_controls "Nets/Power"               visible false
  gui::set_display_controls "Nets/Ground"              visible false
  gui::set_display_controls "Misc/Instances/Pins"      visible true
  gui::set_display_controls "Misc/Instances/Blockages" visible true
  gui::set_display_controls "Misc/Scale bar"           visible true
  save_image -width 800 $::env(MAU_RESULTS)/3_place.png
}

gui::show save_picture false
