# Global-routing probe of a placed database, to compare floorplans before the clock tree and detailed routing.
#
# Routes the placed database globally with every signal layer derated by MEE_PROBE_ADJUST (default 0.30, against
# the flow's 0.15 to 0) and only MEE_PROBE_ITERATIONS (default 3) congestion passes, so that the demand left where
# the layers run short shows as overflow, and writes the overflowing edges as a marker report for
# scripts/route_hotspots.tcl. Nothing is written back to the database.
#
#   openroad -exit scripts/grt_probe.tcl   with MEE_DB and MEE_PROBE_REPORT in the environment

foreach name {MEE_DB MEE_PROBE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "probe: $name is not set"
  }
}
if {![file readable $::env(MEE_DB)]} {
  error "probe: $::env(MEE_DB) is not readable"
}
set adjust [expr {[info exists ::env(MEE_PROBE_ADJUST)] ? $::env(MEE_PROBE_ADJUST) : 0.30}]
set iterations [expr {[info exists ::env(MEE_PROBE_ITERATIONS)] ? $::env(MEE_PROBE_ITERATIONS) : 3}]

read_db $::env(MEE_DB)
set_routing_layers -signal M2-M7 -clock M5-M6
set_global_routing_layer_adjustment M2-M7 $adjust
file delete -force $::env(MEE_PROBE_REPORT)
global_route -congestion_iterations $iterations -allow_congestion -verbose -congestion_report_file $::env(MEE_PROBE_REPORT)
if {![file exists $::env(MEE_PROBE_REPORT)]} {
  puts "probe: no overflow left, so no congestion report was written"
}
puts [format "probe: %s routed with every layer derated %.2f and %d congestion passes" $::env(MEE_DB) $adjust $iterations]
