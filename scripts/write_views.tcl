# Hand-off views of one corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set corner $::env(VIEW_CORNER)
set view_dir $::env(VIEW_DIR)

# Read the corner's scaled parasitics
read_spef $::env(VIEW_SPEF)
set_propagated_clock [all_clocks]
puts "views: corner $corner, parasitics from $::env(VIEW_SPEF)"

# Write the timing model
# write_timing_model adds the clock's source latency to every arc, so it is
# cleared first, as the flow's own abstract step does.
set_clock_latency -source 0 [all_clocks]
write_timing_model -scene $corner $view_dir/$::env(DESIGN_NAME)_$corner.lib
puts "views: wrote $view_dir/$::env(DESIGN_NAME)_$corner.lib"

# Write the abstract in the first session only
if {$::env(VIEW_ABSTRACT)} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$::env(DESIGN_NAME).lef
  puts "views: wrote $view_dir/$::env(DESIGN_NAME).lef"
}
