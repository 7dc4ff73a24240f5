# Hold by corner on a saved tree or global-routed database
#
# Inputs (environment): MEE_DB, MEE_SDC (the stage's SDC), MEE_CORNERS (FF, SS, or "SS FF" for both in one
# session, as the flow's repairs read), MEE_PARASITICS (placement or global_routing). With both corners loaded, the
# FF scene takes ctl_clk's latency up to its clock gate from SS (run r36), so ctl_clk's hold is read one corner at a
# time.
set ::clock_tree_built 1
set platform $::env(FLOW_HOME)/platforms/asap7
set corners $::env(MEE_CORNERS)
read_db $::env(MEE_DB)

# Libraries of each corner
define_corners {*}$corners
foreach corner $corners {
  set files [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${corner}_*.lib*] \
    [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${corner}_*.lib*]]
  foreach macro {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64} {
    lappend files $platform/lib/NLDM/$macro.lib
  }
  foreach lib $files {
    read_liberty -corner $corner $lib
  }
}
read_sdc $::env(MEE_SDC)
source $platform/setRC.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -$::env(MEE_PARASITICS)

# Worst hold of each corner, and the control reset pipeline's first stage
set stage {}
foreach pin [get_pins -quiet -hierarchical *u_ctl_reset.stage*/D] {
  if {[regexp {u_ctl_reset\.stage\[0\]} [get_full_name $pin]]} {
    lappend stage $pin
  }
}
if {[llength $stage] == 0} {
  error "hold_corner: the control reset pipeline's first stage was not found"
}
puts "hold_corner: corners {$corners}"
report_worst_slack -min -digits 1
report_worst_slack -max -digits 1
foreach corner $corners {
  puts "hold_corner: at $corner"
  report_checks -path_delay min -scenes $corner -group_path_count 10 -endpoint_path_count 1 -digits 1 -format end
  report_checks -path_delay min -scenes $corner -to $stage -digits 1 -format full_clock_expanded
}
