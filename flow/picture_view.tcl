# Layout picture view

# Show cells and macros without nets, fill or taps
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(PICTURE_ROUTING)]} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}
save_image -resolution $::env(PICTURE_UM_PER_PIXEL) $::env(PICTURE_PNG)
exit
