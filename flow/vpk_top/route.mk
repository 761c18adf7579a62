# clock tree: the slices' timing views carry their own insertion delay, which the tree builder counts,
# so their clock pins are reached that much early and their registers line up with the spine's
# The port registers must lie within 30 ps of the mean clock arrival, as in the slice.
export CTS_ARGS = -no_inverters -max_skew 25 -max_slew 60

# repair after the tree, with port budgets against the built tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(VPK_ROOT)/flow/vpk_top/cts_post.tcl
export TOP_SDC = $(VPK_ROOT)/constraints/vpk_top_flow.sdc
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 15

# no repair after global routing: on the routed estimate it buffered 101,547 of 104,327 nets (+12% area),
# most for margins that no limit asks for (nets over the slices, limits met narrowly), and the timing
# after the tree already meets; the routed top is repaired, where it must be, by a scripted ECO
export SKIP_INCREMENTAL_REPAIR = 1

# routing
# Global routing ends with three gcell edges one track short, at the south-west corners of the right-hand
# slices where the transport registers' wires meet the update pins; the detailed router is left to close
# them, and the run stands or falls on its violation count.
export PRE_GLOBAL_ROUTE_TCL = $(VPK_ROOT)/flow/vpk_top/global_route.tcl
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -verbose -allow_congestion

# stream out: the slices' layout is merged in; their register files have none of their own
export ADDITIONAL_GDS = $(SLICE_GDS)
export GDS_ALLOW_EMPTY = fake.*
