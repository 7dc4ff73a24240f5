# Detailed routing of the timing ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_grt.odb 5_eco_grt.sdc
set_propagated_clock [all_clocks]

# Route the changed nets, with the flow's own detailed-routing settings
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -droute_end_iter $::env(MEE_ECO_ROUTE_END_ITERATION) \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) -verbose 1

# Fill and connect the supplies again
filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_fill.sdc
