# Iddingsite-SSB routing settings

export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# Fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
