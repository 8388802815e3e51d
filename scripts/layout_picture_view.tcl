# Display settings and the picture, run inside the GUI by layout_picture.tcl
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Misc/Detailed view" visible true
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
# Wires show when VDEC_PICTURE_WIRES is set (a routed database): the upper
# layers only, since met1 and met2 cover the cell rows
if { [info exists ::env(VDEC_PICTURE_WIRES)] } {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Layers/li1" visible false
  gui::set_display_controls "Layers/met1" visible false
  gui::set_display_controls "Layers/met2" visible false
} else {
  gui::set_display_controls "Shape Types/Routing/*" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
save_image -resolution 4.5 $::env(VDEC_PICTURE)
