# Detailed routing of the timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
set results $::env(RESULTS_DIR)
load_design 5_4_apply.odb 5_1_grt.sdc
set_propagated_clock [all_clocks]

# Take the wires off the nets whose pins the router's incremental passes could find in a box without their access
# points (flow/route_strip.py; run r12's ECO route stopped on one, DRT-1231)
source $::env(MEE_ROOT)/flow/route_strip.tcl
mee_strip_wires $results/5_4_route_strip.txt

# Route the nets without wires, the changed ones among them, with the flow's own detailed-routing settings. The
# routing layers are those that global routing stored in the database (detailed_route no longer takes them as
# arguments, DRT-0509).
detailed_route -output_drc $::env(REPORTS_DIR)/5_4_route_drc.rpt -droute_end_iter $::env(MEE_ECO_ROUTE_END_ITERATION) \
  -verbose 1
puts "eco: [detailed_route_num_drvs] violations after the ECO's route"

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Write the database that the finish stage reads, with the flow's constraints of the route stage. The database is
# renamed into place last, because the eco target takes it as the sign that the stage has ended.
file copy -force $results/5_1_grt.sdc $results/5_route.sdc
write_db $results/5_route.odb.part
file rename -force $results/5_route.odb.part $results/5_route.odb
