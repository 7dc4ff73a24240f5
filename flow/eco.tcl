# Timing ECO on the routed base

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set block [ord::get_db_block]

# Time the routed wires at the fast corner alone. With both corners in one session, ctl_clk takes the slow
# corner's latency up to its gate at the fast corner too, and hold repair then saw 6,802 endpoints short by up to
# 195.7 ps and added 17,356 buffers, where sign-off, one corner at a time, finds 3,263 short by up to 99.0 ps.
if {$::env(CORNERS) ne "fast"} {
  error "eco: run with CORNERS=fast, not $::env(CORNERS)"
}
read_spef -corner fast $::env(MEE_ECO_SPEF)
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
source $::env(MEE_SDC)

proc report_eco_timing {label} {
  puts "eco: $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 0
  report_check_types -max_slew -max_capacitance -violators -digits 3 > $::env(REPORTS_DIR)/eco_$label.drv.rpt
  puts "eco: slew and capacitance violators in [file tail $::env(REPORTS_DIR)/eco_$label.drv.rpt]"
}
report_eco_timing before

# Note where every cell stands, so that moved pins can be found after legalisation
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
source $::env(FASTROUTE_TCL)
source $::env(MEE_ROOT)/flow/route_pre.tcl
global_route -start_incremental

# Repair slew and capacitance, then hold. Setup is not repaired here: its misses are long logic
# paths that the ECO cannot shorten (runs/README, r08).
repair_design -verbose
repair_timing -hold -hold_margin $::env(MEE_ECO_HOLD_MARGIN) -verbose

# Legalise the new and resized cells with every other one held in place
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set legal [expr {![catch {detailed_placement}]}]
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Search further for the few new cells that find no room near where repair put them. In the first trial, 4 of
# 11,664 hold buffers found none within the default 500 sites and 100 rows.
if {!$legal} {
  puts "eco: legalising again with a wider search"
  detailed_placement -max_displacement {2000 400}
}
check_placement -verbose

# Drop the wires of every net with a new, moved or resized cell, so that they are routed again
set changed_nets [dict create]
set new_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] location master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
      continue
    }
  } else {
    incr new_cells
  }
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set changed_nets [$net getName] $net
    }
  }
}
dict for {name net} $changed_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: $new_cells new cells, [dict size $changed_nets] nets to route again"
global_route -end_incremental -allow_congestion
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_eco_timing global_route

write_db $::env(RESULTS_DIR)/5_eco_grt.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_eco_grt.sdc
