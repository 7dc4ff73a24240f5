# Save the routed database after each detailed-routing pass
#
# A pass over the base takes over an hour and the route as a whole more than a session, and a stopped route writes
# nothing. With this, the router writes route_snapshots/drt_iterN.odb after pass N (while violations remain), and a
# later session can read the last one and route on: the first pass of that session finds the violations again, as
# the trial in flow/trials/route_resume shows. The folder is emptied first, since a route from the global routes
# starts over.
set snapshot_dir $::env(RESULTS_DIR)/route_snapshots
file delete -force $snapshot_dir
file mkdir $snapshot_dir
detailed_route_debug -snapshot_dir $snapshot_dir
set_debug_level DRT snapshot 1
puts "route: a database after each pass in $snapshot_dir"

# Write the router's marker report after every pass from the second on (5_route_drc.rpt-N.rpt for pass N; the
# router writes none for pass 0), in place of the flow's every fifth, so that `make hotspots` can read where the
# violations of a stopped route lie, with the saved database of the same pass
if {[info commands ::mee_detailed_route] eq ""} {
  rename ::detailed_route ::mee_detailed_route
  proc ::detailed_route {args} {
    set index [lsearch -exact $args -drc_report_iter_step]
    if {$index >= 0} {
      set args [lreplace $args $index [expr {$index + 1}]]
    }
    ::mee_detailed_route {*}$args -drc_report_iter_step 1
  }
}
