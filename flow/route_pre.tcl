# Global routing layers and capacity

# Route the clock nets on M5 and M6, the layers whose resistance the tree was built with
set_routing_layers -clock M5-M6

# Derate the signal layers less than the platform's 25%. With 25% on every layer, the base layout left some
# 120,000 overflowing horizontal track edges after five passes, over the logic between the macro rows. With 15% on
# every layer (run r06), 940 were left after 30 passes, 743 of them on M6, in a column across the core at x 108 to
# 180 um where the macro rows leave M6 the only horizontal layer; M5 was 41% used and M7 13%. The layers with the
# cells' pins keep 15% (M2) and 10% (M3, M4) for pin access; M5 keeps 5%, and M6 and M7, which no pin reaches,
# are not derated.
set_global_routing_layer_adjustment M2 0.15
set_global_routing_layer_adjustment M3-M4 0.10
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6-M7 0.0

# Take the non-default rule off the clock nets. With overflow left, the global router drops the rule a few nets at
# a time and reroutes after each batch, which took over 30 minutes without ending.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
puts "route: non-default rule taken off $cleared clock nets"

# Keep the flow's later incremental routes from stopping on overflow that the first route left, so that what is
# left can be judged in detailed routing. The first route gets -allow_congestion from GLOBAL_ROUTE_ARGS.
if {[info commands ::mee_global_route] eq ""} {
  rename ::global_route ::mee_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::mee_global_route {*}$args
  }
}
