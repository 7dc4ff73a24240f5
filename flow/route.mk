# Routing and finishing settings

# Global routing does no repair of its own, and detailed routing stops after a bounded number of passes
export SKIP_INCREMENTAL_REPAIR = 1
export DETAILED_ROUTE_END_ITERATION = 3

# The flow's own drop analysis stops on the platform's M8 and M9, which carry no resistance. The sign-off run
# analyses the drop at the block's feed points instead.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# Clock layers
export PRE_GLOBAL_ROUTE_TCL = $(MEE_ROOT)/flow/route_pre.tcl

# Keep the routed result when overflow is left. The first full pass routes in detail from it, for three passes
# only, so that every later check runs once; the overflow and the router's markers are recorded as misses.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 5 -congestion_report_iter_step 5 -allow_congestion -verbose
