# Timing ECO session

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set results $::env(RESULTS_DIR)
set step $::env(MEE_ECO_STEP)
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "eco: load one corner (CORNERS=slow or fast), not '$corner'"
}
set last [lindex [split [lindex $::env(MEE_ECO_STEPS) end] :] 0]

# A cell's place, orientation, master and signal connections
proc cell_state {inst} {
  set pins {}
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$pin getMTerm] getName] [$net getName]
    }
  }
  return [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName] $pins]
}

# Extract the routed database once, with the platform's rules as the final report does. MEE_ECO_TRIAL_ESTIMATE
# writes placement estimates instead, so that the steps can be tried on a database without detailed routes; the
# flow never sets it.
if {$step eq "extract"} {
  read_db $results/5_3_fillcell.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  if {[info exists ::env(MEE_ECO_TRIAL_ESTIMATE)]} {
    puts "eco: trial, placement estimates in place of extracted parasitics"
    estimate_parasitics -placement -spef_file $results/5_4_routed.spef
  } else {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $results/5_4_routed.spef
  }
  puts "eco: wrote [file tail $results/5_4_routed.spef]"
  exit
}

# Carry the last step's cells over to the routed database, and route their changed nets globally
if {$step eq "apply"} {
  read_db $results/5_3_fillcell.odb
  set db [ord::get_db]
  set block [ord::get_db_block]
  set repaired_db [odb::dbDatabase_create]
  odb::read_db $repaired_db $results/5_4_$last.odb
  set repaired [[$repaired_db getChip] getBlock]
  puts "eco: apply 5_4_$last.odb to 5_3_fillcell.odb"

  source $::env(FASTROUTE_TCL)
  source $::env(MEE_ROOT)/flow/route_pre.tcl
  global_route -start_incremental
  remove_fillers

  # Create, size, place and connect every cell as the last step left it
  set routed [dict create]
  foreach inst [$block getInsts] {
    dict set routed [$inst getName] $inst
  }
  set created 0
  set resized 0
  set moved 0
  set reconnected 0
  foreach cell [$repaired getInsts] {
    set name [$cell getName]
    set state [cell_state $cell]
    lassign $state location orient master pins
    if {[dict exists $routed $name]} {
      set inst [dict get $routed $name]
      dict unset routed $name
      if {[cell_state $inst] eq $state} {
        continue
      }
    } else {
      set inst [odb::dbInst_create $block [$db findMaster $master] $name]
      incr created
    }
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [$db findMaster $master]
      incr resized
    }
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      $inst setOrient $orient
      $inst setLocation {*}$location
      $inst setPlacementStatus [$cell getPlacementStatus]
      incr moved
    }
    set wanted [dict create {*}$pins]
    foreach pin [$inst getITerms] {
      set net [$pin getNet]
      if {$net ne "NULL" && [$net isSpecial]} {
        continue
      }
      set mterm [[$pin getMTerm] getName]
      set net_name [expr {[dict exists $wanted $mterm] ? [dict get $wanted $mterm] : ""}]
      if {$net_name eq [expr {$net eq "NULL" ? "" : [$net getName]}]} {
        continue
      }
      if {$net ne "NULL"} {
        $pin disconnect
      }
      if {$net_name ne ""} {
        set target [$block findNet $net_name]
        if {$target eq "NULL"} {
          set target [odb::dbNet_create $block $net_name]
        }
        $pin connect $target
      }
      incr reconnected
    }
  }
  set removed [dict size $routed]
  dict for {name inst} $routed {
    odb::dbInst_destroy $inst
  }
  puts "eco: apply: $created cells created, $resized resized, $moved moved, $removed removed, $reconnected pins\
    connected again"

  # Check that both databases now hold the same cells and ports
  set differ 0
  foreach cell [$repaired getInsts] {
    set inst [$block findInst [$cell getName]]
    if {$inst eq "NULL" || [cell_state $inst] ne [cell_state $cell]} {
      incr differ
    }
  }
  foreach port [$repaired getBTerms] {
    set net [[$block findBTerm [$port getName]] getNet]
    if {$net eq "NULL" || [$net getName] ne [[$port getNet] getName]} {
      incr differ
    }
  }
  if {$differ > 0 || [llength [$block getInsts]] != [llength [$repaired getInsts]]} {
    error "eco: apply: $differ cells or ports differ from 5_4_$last.odb"
  }

  # Take the wires off the changed nets, so that they are routed again
  set in [open $results/5_4_${last}_nets.txt]
  set stripped 0
  foreach net_name [split [read -nonewline $in] "\n"] {
    set net [$block findNet $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr stripped
    }
  }
  close $in
  puts "eco: apply: wires taken off $stripped changed nets"
  global_route -end_incremental -allow_congestion
  global_connect
  check_placement -verbose
  write_db $results/5_4_apply.odb
  exit
}

# Find the step's corner, mode and input, the database of the step before
set names {}
foreach entry $::env(MEE_ECO_STEPS) {
  lappend names [lindex [split $entry :] 0]
}
set index [lsearch -exact $names $step]
if {$index < 0} {
  error "eco: step $step is not in MEE_ECO_STEPS"
}
lassign [split [lindex $::env(MEE_ECO_STEPS) $index] :] - step_corner mode
if {$step_corner ne $corner} {
  error "eco: step $step runs at the $step_corner corner, not $corner"
}
set previous [expr {$index > 0 ? [lindex $names [expr {$index - 1}]] : ""}]
set input [expr {$previous eq "" ? "5_3_fillcell.odb" : "5_4_$previous.odb"}]
puts "eco: step $step at $corner in $mode, from $input"

read_db $results/$input
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# Repair the placement alone, before anything reads the routes. With the wires in the database, repair takes the
# nets for detailed routes and stopped in the global router (a segmentation fault in GlobalRouter::addDirtyNet, and
# RSZ-0074 on the global routes read back from the database). The apply session carries the result over.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $net clearGuides
}

# Read the extracted parasitics, then the estimates of the nets that earlier steps changed. A later read_spef
# replaces the nets that it holds and keeps the others. The changed nets' extracted entries name pins that have
# left them (STA-1651), as expected.
proc read_parasitics {results step} {
  read_spef $results/5_4_routed.spef
  if {$step ne "" && [file size $results/5_4_${step}_nets.txt] > 0} {
    read_spef $results/5_4_${step}_changed.spef
  }
}
suppress_message STA 1651
read_parasitics $results $previous
set changed_nets [dict create]
if {$previous ne ""} {
  set in [open $results/5_4_${previous}_nets.txt]
  foreach net_name [split [read -nonewline $in] "\n"] {
    dict set changed_nets $net_name 1
  }
  close $in
}

# Read the mode's constraints, as sign-off does, once the parasitics are in. The flow's own constraints are the
# functional ones with scan_en left free.
set ::clock_tree_built 1
set sdc_files [dict get {func {mee_func.sdc mee_func_case.sdc} shift {mee_shift.sdc} flow {mee_flow.sdc}} $mode]
foreach sdc $sdc_files {
  read_sdc $::env(MEE_ROOT)/constraints/$sdc
}
set_propagated_clock [all_clocks]

proc report_eco {step label} {
  set drv_report $::env(REPORTS_DIR)/5_4_${step}_$label.drv.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $drv_report
  puts [format "eco: %s %s: setup %.1f ps (TNS %.0f ps, %d endpoints), hold %.1f ps (%d endpoints)" $step $label \
    [worst_slack -max] [total_negative_slack -max] [sta::endpoint_violation_count max] \
    [worst_slack -min] [sta::endpoint_violation_count min]]
  puts [format "eco: %s %s: %d slew, %d capacitance, %d fanout violators (%s)" $step $label \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count] \
    [file tail $drv_report]]
}
report_eco $step before

# Note every cell's state, so that the changed nets can be found afterwards
remove_fillers
set_dont_use $::env(DONT_USE_CELLS)
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# Estimate the nets that repair changes from Steiner trees, as the next step reads them
est::set_parasitics_src placement

# Repair
switch -glob $step {
  *_design {
    repair_design -verbose
  }
  *_setup {
    repair_timing -setup {*}$::env(MEE_ECO_SETUP_ARGS) -verbose
  }
  *_hold {
    set setup_margin [expr {$corner eq "fast" ? $::env(MEE_ECO_FAST_SETUP_MARGIN) : 0}]
    repair_timing -hold -hold_margin $::env(MEE_ECO_HOLD_MARGIN) -setup_margin $setup_margin -verbose
  }
  default {
    error "eco: no repair for step $step"
  }
}

# Legalise the new and resized cells with every other one held in place
set held {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"} {
    lassign [dict get $before $name] location orient master
    if {$location eq [$inst getLocation] && $master eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
}
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set legal [expr {![catch {detailed_placement}]}]
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Search further, with every cell free to move, for the few new cells that find no room near where repair put them.
# In run r09, 4 of 11,664 hold buffers found none within the default 500 sites and 100 rows.
if {!$legal} {
  puts "eco: legalising again with a wider search"
  detailed_placement -max_displacement {2000 400}
}
check_placement -verbose

# Collect the nets of every new, moved, resized or removed cell, and the old and new nets of every reconnected pin
set step_nets [dict create]
set new_cells 0
set reconnected 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {[dict exists $before $name]} {
    set was [dict get $before $name]
    dict unset before $name
    if {$was eq $now} {
      continue
    }
    if {[lrange $was 0 2] eq [lrange $now 0 2]} {
      set old_pins [dict create {*}[lindex $was 3]]
      set new_pins [dict create {*}[lindex $now 3]]
      foreach mterm [lsort -unique [concat [dict keys $old_pins] [dict keys $new_pins]]] {
        set old_net [expr {[dict exists $old_pins $mterm] ? [dict get $old_pins $mterm] : ""}]
        set new_net [expr {[dict exists $new_pins $mterm] ? [dict get $new_pins $mterm] : ""}]
        if {$old_net ne $new_net} {
          dict set step_nets $old_net 1
          dict set step_nets $new_net 1
        }
      }
      dict unset step_nets ""
      incr reconnected
      continue
    }
    foreach {mterm net_name} [lindex $was 3] {
      dict set step_nets $net_name 1
    }
  } else {
    incr new_cells
  }
  foreach {mterm net_name} [lindex $now 3] {
    dict set step_nets $net_name 1
  }
}
dict for {name was} $before {
  foreach {mterm net_name} [lindex $was 3] {
    dict set step_nets $net_name 1
  }
}
foreach net_name [dict keys $step_nets] {
  dict set changed_nets $net_name 1
}
puts "eco: $step: $new_cells new cells, [dict size $before] removed, $reconnected reconnected,\
  [dict size $step_nets] nets changed, [dict size $changed_nets] changed since the route"

# Report the repair's own view. It keeps the extracted parasitics of a net that it has split, with the pins that have
# left it, so it reads better than the figures below.
report_eco $step repaired

write_db $results/5_4_$step.odb

# List the nets changed so far, and keep their estimates for the next step
set kept {}
dict for {net_name flag} $changed_nets {
  if {[$block findNet $net_name] ne "NULL"} {
    lappend kept $net_name
  }
}
set out [open $results/5_4_${step}_nets.txt w]
puts -nonewline $out [join $kept "\n"]
close $out
if {[llength $kept] > 0} {
  set estimate $results/5_4_${step}_estimate.spef
  estimate_parasitics -placement -spef_file $estimate

  # Compare names without their escapes, since the SPEF writer escapes characters that the database keeps plain
  set wanted [dict create]
  foreach net_name $kept {
    dict set wanted [string map {\\ ""} $net_name] 1
  }
  set in [open $estimate]
  set out [open $results/5_4_${step}_changed.spef w]
  set keep 1
  set written 0
  while {[gets $in line] >= 0} {
    if {[string match "\*D_NET *" $line]} {
      set keep [dict exists $wanted [string map {\\ ""} [lindex [split $line " "] 1]]]
      incr written $keep
    }
    if {$keep} {
      puts $out $line
    }
  }
  close $in
  close $out
  file delete $estimate
  puts "eco: $step: estimates of $written of [llength $kept] changed nets in 5_4_${step}_changed.spef"
}

# Time the result as the next step will read it
read_parasitics $results $step
report_eco $step after
