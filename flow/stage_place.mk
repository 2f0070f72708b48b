# Iddingsite-SSB placement settings

# Weight the nets of failing paths in global placement, because a unit
# loses 1 to 1.4 ns to the block's wires once placed (run r02)
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY = 0.60
# Hold each SRAM read capture flop at its data pin through global placement
# (flow/capture_place.tcl), and release it before resizing
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/capture_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/capture_release.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply.tcl
