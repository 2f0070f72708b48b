# Iddingsite-SSB routing settings

# Set the routing resources just before global routing, because the
# placer reads them too and spreads cells for them
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Carry the overflow left by global routing into detailed routing, which
# has the exact tracks over the SRAMs' Metal4 bars. In run r10 the overflow
# fell by about 300 an iteration after the fifth, at two minutes each, so
# ten iterations are run.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Stop detailed routing after four passes (the router counts from 0). On
# run r25 the passes after the third removed about 5% of the violations
# each, on Metal4 to TopMetal1, at two to seven minutes a pass.
export DETAILED_ROUTE_END_ITERATION = 3

# Leave the antenna repair after detailed routing out. Each of its rounds
# runs the detailed router again, and the repair at global routing comes
# first.
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Connect and check the supplies once more before detailed routing, and
# route the trunk at the default rule (flow/pre_detail_route.tcl) unless
# flow/trunk_route.py has routed it at its own rule already
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/pre_detail_route.tcl

# Attach the trunk's wires again after detailed routing, when
# flow/trunk_route.py has set them aside
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_detail_route.tcl

# Fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
