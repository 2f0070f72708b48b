# Layout picture view

# Show cells and macros without nets, fill or taps
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
if {[info exists ::env(PICTURE_ROUTING)]} {
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
}

# Name each SRAM by its memory (u_wb0.u_macro is WB0) at its centre, since
# the viewer leaves out instance names that do not fit their box
gui::set_display_controls "Misc/Instances/Names" visible false
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set memory [string toupper [string range [lindex [split [$inst getName] .] 0] 2 end]]
  gui::add_label $x $y $memory
}
save_image -resolution $::env(PICTURE_UM_PER_PIXEL) $::env(PICTURE_PNG)
exit
