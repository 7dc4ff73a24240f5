# Hold repair after the tree

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set corner $::env(CORNERS)

# Load the tree and time it as the clock tree stage does
read_db $results/$::env(MEE_HOLD_INPUT)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(MEE_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# Leave ctl_clk's paths out when both corners are loaded, because the fast corner then takes ctl_clk's latency up to
# its clock gate from the slow one (run r36). The one-corner sessions after this one repair them.
if {[llength $corner] > 1} {
  set_false_path -hold -from [get_clocks ctl_clk]
  set_false_path -hold -to [get_clocks ctl_clk]
}

proc report_hold_step {corner label} {
  puts [format "hold_repair: %s %s: setup %.1f ps (%d endpoints), hold %.1f ps (%d endpoints)" $corner $label \
    [worst_slack -max] [sta::endpoint_violation_count max] [worst_slack -min] [sta::endpoint_violation_count min]]
}
report_hold_step $corner before

# Repair hold with the setup of the loaded corners guarded. A fast session alone guards the slow corner's setup only
# through its own setup margin, so it comes last and finds only what the others left.
set setup_margin [expr {$corner eq "fast" ? $::env(MEE_HOLD_FAST_SETUP_MARGIN) : $::env(SETUP_SLACK_MARGIN)}]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -setup_margin $setup_margin -verbose

# Legalise the new buffers
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_hold_step $corner after
write_db $results/$::env(MEE_HOLD_OUTPUT)
