# Hold repair with one corner loaded on a saved tree database
#
# Inputs (environment): MEE_DB, MEE_SDC, MEE_CORNERS (one corner), MEE_OUT (database written), MEE_HOLD_MARGIN, and
# MEE_SETUP_MARGIN (setup slack at this corner that a hold buffer must leave, 0 by default).
# The flow's repairs load both corners, where ctl_clk's hold is read wrongly (hold_corner.tcl); this repairs as the
# ECO's hold sessions do.
set ::clock_tree_built 1
set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(MEE_CORNERS)
read_db $::env(MEE_DB)

# Libraries, constraints and wires
set files [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_*.lib*] \
  [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${corner}_*.lib*]]
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64} {
  lappend files $platform/lib/NLDM/$macro.lib
}
foreach lib $files {
  read_liberty $lib
}
read_sdc $::env(MEE_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*} {
  set_dont_use [get_lib_cells -quiet */$pattern]
}
estimate_parasitics -placement

# Repair and write
puts "hold_repair: at $corner before the repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
set setup_margin [expr {[info exists ::env(MEE_SETUP_MARGIN)] ? $::env(MEE_SETUP_MARGIN) : 0}]
repair_timing -hold -hold_margin $::env(MEE_HOLD_MARGIN) -setup_margin $setup_margin -verbose
detailed_placement
estimate_parasitics -placement
puts "hold_repair: at $corner after the repair"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
write_db $::env(MEE_OUT)
