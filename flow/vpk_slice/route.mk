# clock tree: SRAM clocks held off the build, skew bounded for the port registers
# The port registers must lie within 30 ps of the mean clock arrival, so the
# whole tree is held to 20 ps of skew, and its slew to the 60 ps limit at SS.
export PRE_CTS_TCL = $(VPK_ROOT)/flow/vpk_slice/cts_pre.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_inverters -max_skew 20 -max_slew 60

# repair after the tree, with port budgets against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VPK_ROOT)/flow/vpk_slice/cts_post.tcl
export SLICE_SDC = $(VPK_ROOT)/constraints/vpk_slice_flow.sdc
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# stream out: the fakeregfile has no layout of its own
export GDS_ALLOW_EMPTY = fake.*

# routing
export PRE_GLOBAL_ROUTE_TCL = $(VPK_ROOT)/flow/vpk_slice/global_route.tcl
