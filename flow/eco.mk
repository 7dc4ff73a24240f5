# Timing ECO settings

# Hold margin at the fast corner
export MEE_ECO_HOLD_MARGIN = 5

# Detailed-routing passes over the changed nets and the violations left
export MEE_ECO_ROUTE_END_ITERATION = 3
