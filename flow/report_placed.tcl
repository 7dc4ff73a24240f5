# Placed timing by unit

set platform $::env(MEE_FLOW_HOME)/platforms/asap7
puts "report: reading $::env(MEE_CHECK_DB)"
read_db $::env(MEE_CHECK_DB)
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*] [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib*]] {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_sdc constraints/mee_func.sdc
read_sdc constraints/mee_func_case.sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# Totals
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1

# Worst endpoint of each unit, named by the first part of the register or port name
set worst {}
set failing {}
foreach path [find_timing_paths -path_delay max -group_path_count 20000 -endpoint_path_count 1 -slack_max 0] {
  set endpoint [get_full_name [get_property $path endpoint]]
  set slack [get_property $path slack]
  if {[regexp {^(u_[a-z0-9_]+)\.} $endpoint -> unit]} {
  } elseif {[regexp {^[a-z0-9_]+\[?} $endpoint]} {
    set unit "mee (top or port)"
  }
  dict incr failing $unit
  if {![dict exists $worst $unit] || $slack < [lindex [dict get $worst $unit] 0]} {
    dict set worst $unit [list $slack $endpoint [get_full_name [get_property $path startpoint]]]
  }
}
puts [format "%-26s %9s %10s  %s" unit failing "worst ps" "worst path"]
dict for {unit entry} $worst {
  lassign $entry slack endpoint startpoint
  puts [format "%-26s %9d %10.1f  %s -> %s" $unit [dict get $failing $unit] $slack $startpoint $endpoint]
}

# The worst paths in full
report_checks -path_delay max -group_path_count 5 -fields {fanout cap slew} -digits 1
