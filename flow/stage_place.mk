# Iddingsite-SSB placement settings

# Weight the nets of failing paths in global placement, because a unit
# loses 1 to 1.4 ns to the block's wires once placed (run r02)
export GPL_TIMING_DRIVEN = 1
export PLACE_DENSITY = 0.60
# SRAM read capture flops: within CAPTURE_REACH_UM of their data pins after
# global placement (flow/capture_reach.tcl, from flow/stitch.tcl), or, with
# CAPTURE_REACH_UM = 0, held at their pins through global placement
# (flow/capture_place.tcl) and released before resizing, as in run r44
CAPTURE_REACH_UM ?= 150
export CAPTURE_REACH_UM
ifeq ($(CAPTURE_REACH_UM),0)
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/capture_place.tcl
export PRE_RESIZE_TCL = $(FLOW_DIR)/capture_release.tcl
endif
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supply.tcl
