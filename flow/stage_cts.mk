# Iddingsite-SSB clock tree settings

# Tree of clk
# With CLOCK_TREE = trunk the trunk script builds the tree of clk itself and
# hands the tree builder only the remaining clock nets, with its arguments
# in CTS_ARGS. The trunk is the default. On the placement of run r25 it met
# setup after the tree with 647 hold buffers, where the stock builder
# missed by 0.13 ns with 1,636. Its insertion delay at the slow corner was
# 2.68 ns at global routing, and the stock tree's 4.39 ns in the GDS.
# CLOCK_TREE = stock gives the stock builder.
CLOCK_TREE ?= trunk
ifeq ($(CLOCK_TREE),trunk)
export PRE_CTS_TCL = $(FLOW_DIR)/clock_trunk.tcl
else
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
endif

# Port budgets count from the built tree, so the constraints are read again
# after the tree and timing is repaired there.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.03
export SETUP_SLACK_MARGIN = 0.0
export TNS_END_PERCENT = 100
