# Iddingsite-SSB placement settings

# Timing repair follows right after placement, so the placer itself runs
# without timing weights.
export GPL_TIMING_DRIVEN = 0
export PLACE_DENSITY = 0.60
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply.tcl
