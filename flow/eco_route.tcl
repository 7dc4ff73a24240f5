# Detailed routing of the timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_grt.odb 5_eco_grt.sdc
set_propagated_clock [all_clocks]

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
