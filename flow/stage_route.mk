# Iddingsite-SSB routing settings

# Set the routing resources just before global routing, because the
# placer reads them too and spreads cells for them
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/fastroute.tcl

# Carry the overflow left by global routing into detailed routing, which
# has the exact tracks over the SRAMs' Metal4 bars. In run r10 the overflow
# fell by about 300 an iteration after the fifth, at two minutes each, so
# ten iterations are run.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

# Skip the timing repair on global-route parasitics and the antenna repair
# at global routing. With the overflow left over the SRAM columns, each
# incremental global route after a repair took over 20 minutes in run r10.
export SKIP_INCREMENTAL_REPAIR = 1
export SKIP_ANTENNA_REPAIR = 1

# Stop detailed routing after its first two passes (the router counts them
# from 0) and leave antenna repair out, so that the first full pass reaches
# a GDS for the whole sign-off run. On the r10 placement the two passes took
# two and a half hours at 10 threads, and each antenna round would run the
# detailed router again. The violations left stand in signoff/pending.
export DETAILED_ROUTE_END_ITERATION = 1
export SKIP_ANTENNA_REPAIR_POST_DRT = 1

# Connect and check the supplies once more before detailed routing
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/supply.tcl

# Fill without decap cells
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2
