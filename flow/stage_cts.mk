# Iddingsite-SSB clock tree settings

# Port budgets count from the built tree, so the constraints are read again
# after the tree and timing is repaired there.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export HOLD_SLACK_MARGIN = 0.03
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100
