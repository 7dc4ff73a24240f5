# Global routing layers and capacity

# Route the clock nets on M5 and M6, the layers whose resistance the tree was built with
set_routing_layers -clock M5-M6

# Derate the signal layers so that global routing leaves what detailed routing needs. M6 and M7, which no cell pin
# reaches, are not derated. At 30% on M2, 25% on M3 and M4 and 15% above, the current floorplan did not route
# globally in 20 passes (run r22); at these figures it routed without overflow in 11 (run r23), as the old floorplan
# did in 12 (run r08), where four passes of detailed routing took the violations from 153,873 to 12,949.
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

# Repair setup alone on the global routes. With both corners loaded the fast corner takes ctl_clk's latency up to its
# clock gate from the slow one, so hold read here is wrong (run r36), and the ECO repairs hold one corner a session.
if {[info commands ::mee_repair_timing_helper] eq "" && [info commands ::repair_timing_helper] ne ""} {
  rename ::repair_timing_helper ::mee_repair_timing_helper
  proc ::repair_timing_helper {args} {
    ::mee_repair_timing_helper -setup {*}$args
  }
}
