# Routing and finishing settings
include $(MEE_ROOT)/flow/grt.mk

# Detailed routing stops after three passes in the first full pass
export DETAILED_ROUTE_END_ITERATION = 3

# The flow's own drop analysis stops on the platform's M8 and M9, which carry no resistance. The sign-off run
# analyses the drop at the block's feed points instead.
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =

# Skip antenna repair after detailed routing, for the same reason as after global routing
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
