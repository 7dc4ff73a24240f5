# Continue a stopped detailed route from the router's last saved pass
#
# flow/route_snapshots.tcl has the router write route_snapshots/drt_iterN.odb after each pass. flow/route_strip.py
# copies the one of the highest N to 5_2_route_start.odb (or keeps that file, if the last continue stopped before
# its first pass) and lists the nets whose wires come off first. This reads that start, routes on with the flow's
# settings and writes 5_2_route.odb, from which the flow's route stage goes on to its fill cells. The router numbers
# its passes from 0 again; its first three passes run in its incremental mode, which routes only the nets without
# wires and removes no violation (flow/trials/route_resume), so MEE_ROUTE_CONTINUE_END counts them. The continued
# route saves its own passes the same way, so it can be continued too.
set results $::env(RESULTS_DIR)
set snapshot_dir $results/route_snapshots
# flow/route_strip.py has picked the start (the router's last saved pass, copied) and listed the nets to strip
set start $results/5_2_route_start.odb
set listing $results/5_2_route_strip.txt
if {![file readable $start]} {
  error "route_continue: $start is missing; flow/route_strip.py runs first"
}
puts "route_continue: from $start"

set_thread_count $::env(NUM_CORES)
read_db $start
source [file join [file dirname [info script]] route_strip.tcl]
mee_strip_wires $listing
file delete -force $snapshot_dir
file mkdir $snapshot_dir
detailed_route_debug -snapshot_dir $snapshot_dir
set_debug_level DRT snapshot 1
set begin [clock seconds]
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt -output_maze $results/maze.log \
  -droute_end_iter $::env(MEE_ROUTE_CONTINUE_END) -verbose 1 -drc_report_iter_step 1
puts "route_continue: [detailed_route_num_drvs] violations after [expr {[clock seconds] - $begin}] s"
write_db $results/5_2_route.odb
