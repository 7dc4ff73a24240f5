# Detailed routing of the timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_grt.odb 5_eco_grt.sdc
set_propagated_clock [all_clocks]

# Take the wires off the nets whose pins the router's incremental passes could find in a box without their access
# points (flow/route_strip.py; run r12's ECO route stopped on one, DRT-1231)
source $::env(MEE_ROOT)/flow/route_strip.tcl
mee_strip_wires $::env(RESULTS_DIR)/5_eco_strip.txt

# Route the changed nets, with the flow's own detailed-routing settings. The routing layers are those that global
# routing stored in the database (detailed_route no longer takes them as arguments, DRT-0509).
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(MEE_ECO_ROUTE_END_ITERATION) \
  -verbose 1

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
