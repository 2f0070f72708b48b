# Iddingsite-SSB routing settings

# Set the routing resources just before global routing, because the
# placer reads them too and spreads cells for them
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
# Fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
