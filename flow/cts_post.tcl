# Macro clock branch and repair on the built tree

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source /opt/signoff/sdc.tcl

# Arrival of a clock rise at a pin, in ps, at one corner
proc clock_rise_ps {pin_name corner} {
  sta::worst_slack_cmd max
  set pin [get_pins $pin_name]
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
  if {![dict exists $times clk $corner]} {
    error "cts: no clk arrival at $pin_name at $corner"
  }
  return [sta::time_sta_ui [dict get $times clk $corner]]
}

# Find the register tree's mean arrival at SS, and the macros' target ahead of it
set register_mean [mean_clock_arrival clk slow]
set target [expr {$register_mean - $::env(MEE_MACRO_CLOCK_LEAD)}]
puts [format "cts: register mean arrival %.1f ps at SS, macro target %.1f ps" $register_mean $target]

# Collect the buffers of the ungated clk tree, from the port down to the gates and registers
set frontier [list [[$block findBTerm clk] getNet]]
set tree_buffers {}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} {
        continue
      }
      set inst [$pin getInst]
      set output [$inst findITerm Y]
      if {[string match BUF* [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend tree_buffers [list $inst [$output getNet]]
        lappend next [$output getNet]
      }
    }
  }
  set frontier $next
}
puts "cts: [llength $tree_buffers] buffers on the ungated clk tree"

# Measure each buffer's place and output arrival at SS
proc measure_candidates {tree_buffers} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set candidates {}
  foreach item $tree_buffers {
    lassign $item inst net
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    lappend candidates [list $inst $net $x $y [clock_rise_ps [$inst getName]/Y slow]]
  }
  return $candidates
}
set candidates [measure_candidates $tree_buffers]

# Give each macro a buffer of its own beside its clock pin, fed from the tree net whose arrival is nearest the
# target less the buffer's own delay, among nets close to the pin. A macro clock pin loads a tree buffer like a
# dozen flops, so hanging it on the tree directly would slow that buffer's other sinks.
set buffer_delay 20.0
set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macros [dict create]
foreach entry $::mee_macro_clock_pins {
  lassign $entry inst_name pin_name net_name
  dict lappend macros $inst_name $pin_name
}
set index 0
dict for {inst_name pin_names} $macros {
  set inst [$block findInst $inst_name]
  set pin_box [[$inst findITerm [lindex $pin_names 0]] getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $dbu}]
  set best {}
  foreach radius {40 80 160 400} {
    set best_error 1e9
    foreach candidate $candidates {
      lassign $candidate buffer net x y arrival
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance > $radius} {
        continue
      }
      set error [expr {abs($arrival + $buffer_delay - $target)}]
      if {$error < $best_error} {
        set best_error $error
        set best $candidate
      }
    }
    if {[llength $best]} {
      break
    }
  }
  if {![llength $best]} {
    error "cts: no clock buffer found for $inst_name"
  }
  lassign $best buffer net x y arrival

  # Place the buffer beside the macro edge nearest its clock pin, and join the pins to it
  set branch [odb::dbInst_create $block $macro_buffer "clkbuf_macro_$index"]
  set branch_net [odb::dbNet_create $block "clknet_macro_$index"]
  $branch_net setSigType CLOCK
  [$branch findITerm A] connect $net
  [$branch findITerm Y] connect $branch_net
  foreach pin_name $pin_names {
    [$inst findITerm $pin_name] connect $branch_net
  }
  set macro_box [$inst getBBox]
  set side_x [expr {abs([$pin_box xMin] - [$macro_box xMin]) < abs([$pin_box xMax] - [$macro_box xMax]) ? \
    [$macro_box xMin] - 2 * $dbu : [$macro_box xMax] + 2 * $dbu}]
  $branch setLocation [expr {int($side_x)}] [expr {int($pin_y * $dbu)}]
  $branch setPlacementStatus PLACED
  puts [format "cts: %-44s from %-28s %6.1f ps at SS, %5.1f um away" $inst_name [$buffer getName] $arrival \
    [expr {abs($x - $pin_x) + abs($y - $pin_y)}]]
  incr index
}
global_connect
detailed_placement
estimate_parasitics -placement

# Move each macro buffer to the tree net that its measured delay and its macro's target call for
proc retarget_macro_buffers {macros targets candidates latest earliest {settled {}}} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set index -1
  dict for {inst_name pin_names} $macros {
    incr index
    if {$inst_name in $settled} {
      continue
    }
    set target [dict get $targets $inst_name]
    set branch [$block findInst "clkbuf_macro_$index"]
    set source_net [[$branch findITerm A] getNet]
    set source_arrival $target
    foreach pin [$source_net getITerms] {
      if {[$pin isOutputSignal]} {
        set source_arrival [clock_rise_ps [[$pin getInst] getName]/Y slow]
      }
    }
    set delay [expr {[clock_rise_ps $inst_name/[lindex $pin_names 0] slow] - $source_arrival}]
    set box [$branch getBBox]
    set branch_x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set branch_y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    # Take the source nearest the target among those that keep the pin's arrival between earliest and latest
    # (the window of leads less a guard): the nearest source alone lands up to half a tree level late, which
    # left 22 of 33 macro pins short of the window's 30 ps in run r24. Only where no source within 40 um keeps
    # the pin in the window is the nearest to the target taken.
    set best {}
    set best_error 1e9
    set nearest {}
    set nearest_error 1e9
    foreach candidate $candidates {
      lassign $candidate buffer net x y arrival
      if {abs($x - $branch_x) + abs($y - $branch_y) > 40} {
        continue
      }
      set at_pin [expr {$arrival + $delay}]
      set error [expr {abs($at_pin - $target)}]
      if {$error < $nearest_error} {
        set nearest_error $error
        set nearest $candidate
      }
      if {$at_pin <= $latest && $at_pin >= $earliest && $error < $best_error} {
        set best_error $error
        set best $candidate
      }
    }
    if {![llength $best]} {
      set best $nearest
    }
    if {[llength $best]} {
      lassign $best buffer net x y arrival
      [$branch findITerm A] disconnect
      [$branch findITerm A] connect $net
      puts [format "cts: %-44s buffer delay %5.1f ps, now from %s" $inst_name $delay [$buffer getName]]
    }
  }
}

# Macros whose clock pin arrives between earliest and latest at SS
proc macros_in_window {macros latest earliest} {
  set inside {}
  dict for {inst_name pin_names} $macros {
    set arrival [clock_rise_ps $inst_name/[lindex $pin_names 0] slow]
    if {$arrival <= $latest && $arrival >= $earliest} {
      lappend inside $inst_name
    }
  }
  return $inside
}
set targets [dict create]
dict for {inst_name pin_names} $macros {
  dict set targets $inst_name $target
}
set guard $::env(MEE_MACRO_LEAD_GUARD)
set latest [expr {$register_mean - $::env(MEE_MACRO_LEAD_MIN) - $guard}]
set earliest [expr {$register_mean - $::env(MEE_MACRO_LEAD_MAX) + $guard}]
# Measure the sources again once the macros' buffers load the tree and the cells are legal. Their arrivals from
# before the branches were hung put the pending-data macros 5 to 7 of the shortened outline on sources that left them
# 24.0 to 28.0 ps ahead, while sources within 40 um that keep them in the window were there (run r27; a session on
# its tree database with the sources measured again chose them).
set candidates [measure_candidates $tree_buffers]
retarget_macro_buffers $macros $targets $candidates $latest $earliest

# Give each macro a lead of its own from its paths at the common lead. A larger lead takes time from the setup of
# the paths into the macro (the AR port addresses the counter macros and the key store in its own cycle) and gives
# it to the paths from its read data and to the hold of its inputs. The lead that evens the two setup slacks is
# kept within MEE_MACRO_LEAD_MIN and MEE_MACRO_LEAD_MAX. Where the inputs' hold slack would fall below the hold
# margin, the lead stays up to the common lead, and hold repair buffers the rest: a larger lead would take the
# same time again from the AR port's paths.
estimate_parasitics -placement
source $::env(MEE_SDC)
set lead $::env(MEE_MACRO_CLOCK_LEAD)
set lead_min $::env(MEE_MACRO_LEAD_MIN)
set lead_max $::env(MEE_MACRO_LEAD_MAX)
set lead_report {}
dict for {inst_name pin_names} $macros {
  set slacks {}
  foreach {direction delay} {to max from max to min} {
    set paths [find_timing_paths -$direction [get_cells $inst_name] -path_delay $delay -group_path_count 1]
    lappend slacks [expr {[llength $paths] ? [get_property [lindex $paths 0] slack] : 1e9}]
  }
  lassign $slacks input_slack output_slack hold_slack
  set wanted [expr {$lead + ($input_slack - $output_slack) / 2.0}]
  set hold_lead [expr {$lead - $hold_slack + $::env(HOLD_SLACK_MARGIN)}]
  set chosen [expr {max(min($lead_max, max($lead_min, $wanted)), min($hold_lead, $lead))}]
  dict set targets $inst_name [expr {$register_mean - $chosen}]
  lappend lead_report [format "%s lead %.1f ps: inputs %.1f, read data %.1f, input hold %.1f ps at the common lead" \
    $inst_name $chosen $input_slack $output_slack $hold_slack]
  puts "cts: [lindex $lead_report end]"
}
# Repeat for the macros still outside the window, since a new source changes the wire to the macro's buffer and
# so its delay
set settled {}
foreach pass {1 2 3 4} {
  set candidates [measure_candidates $tree_buffers]
  retarget_macro_buffers $macros $targets $candidates $latest $earliest $settled
  estimate_parasitics -placement
  set settled [macros_in_window $macros $latest $earliest]
  puts "cts: pass $pass, [llength $settled] of [dict size $macros] macros inside the window"
  if {[llength $settled] == [dict size $macros]} {
    break
  }
}

# Order the scan chains by the built tree
source $::env(MEE_ROOT)/flow/scan_reorder.tcl

# Read the SDC again, so that the port budgets count from the built tree
estimate_parasitics -placement
source $::env(MEE_SDC)

# Report the macro clock offsets at both corners
set report [open $::env(REPORTS_DIR)/4_macro_clock.rpt w]
puts $report "macro pin, arrival at SS, offset from the register mean at SS, arrival at FF, offset at FF (ps)"
set fast_mean [mean_clock_arrival clk fast]
dict for {inst_name pin_names} $macros {
  foreach pin_name $pin_names {
    set slow [clock_rise_ps $inst_name/$pin_name slow]
    set fast [clock_rise_ps $inst_name/$pin_name fast]
    puts $report [format "%s/%s %.1f %.1f %.1f %.1f" $inst_name $pin_name $slow [expr {$slow - $register_mean}] \
      $fast [expr {$fast - $fast_mean}]]
  }
}
puts $report [format "register mean %.1f ps at SS, %.1f ps at FF" $register_mean $fast_mean]
foreach line $lead_report {
  puts $report $line
}
close $report

# Save the tree before repair, for analysis and restarts
write_db $::env(RESULTS_DIR)/4_1_tree.odb

# Swap the logic of short paths to SLVT, as at placement
source $::env(MEE_ROOT)/flow/vt_swap.tcl

# Repair setup and legalise. Setup repair is bounded, because the clock gates' enable checks hold the worst slack
# and every endpoint would otherwise be visited. Hold is repaired afterwards one corner a session
# (flow/hold_repair.tcl).
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(MEE_CTS_TNS_END_PERCENT) \
  -max_iterations $::env(MEE_CTS_SETUP_ITERATIONS) -verbose
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
