# Clock tree report and limits

# MEE_CHECK_DB is a database with a built tree, MEE_SPEF its parasitics (or empty for placement estimates).
# Limits: register skew at most 10% of the period in each clock and corner, insertion delay at SS at most 450 ps,
# and the macro clock pins 30 to 90 ps ahead of the register mean at SS, and ahead of it at FF.
set platform $::env(MEE_FLOW_HOME)/platforms/asap7
set db_file $::env(MEE_CHECK_DB)
set spef [expr {[info exists ::env(MEE_SPEF)] ? $::env(MEE_SPEF) : ""}]
set report_file [expr {[info exists ::env(MEE_REPORT)] ? $::env(MEE_REPORT) : ""}]
puts "clocks: reading $db_file"
if {![file exists $db_file]} {
  error "clocks: $db_file is missing"
}

# Load both corners
define_corners slow fast
foreach {corner tag} {slow SS fast FF} {
  foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_${tag}_*.lib*] \
    [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_${tag}_*.lib*]] {
    read_liberty -corner $corner $lib
  }
  foreach macro {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $db_file

# Read parasitics, or estimate them from the placement
if {$spef ne ""} {
  if {![file exists $spef]} {
    error "clocks: $spef is missing"
  }
  read_spef -corner slow $spef
  read_spef -corner fast $spef
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# Read the functional constraints on the built tree
set ::clock_tree_built 1
read_sdc constraints/mee_func.sdc
set_propagated_clock [all_clocks]

# Collect register latencies, with the macros apart
set failures 0
set lines {}
proc note {text} {
  upvar lines lines
  puts "clocks: $text"
  lappend lines $text
}
set macro_names [::clock_arrival::macros]
set registers [::clock_arrival::latencies $macro_names]
if {![dict size $registers]} {
  error "clocks: no register has a propagated clock arrival"
}
set period [expr {[sta::time_sta_ui [[sta::find_clock clk] period]]}]
set means [dict create]
dict for {clock pins} $registers {
  foreach corner {slow fast} {
    set times {}
    dict for {pin corners} $pins {
      if {[dict exists $corners $corner]} {
        lappend times [sta::time_sta_ui [dict get $corners $corner]]
      }
    }
    if {![llength $times]} {
      error "clocks: $clock has no arrival at $corner"
    }
    set low [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    dict set means $clock $corner $mean
    set skew [expr {$high - $low}]
    note [format "%-8s %-4s registers %6d  insertion min %6.1f mean %6.1f max %6.1f ps  skew %6.1f ps" \
      $clock $corner [llength $times] $low $mean $high $skew]
    if {$skew > 0.10 * $period} {
      note [format "FAIL %s skew %.1f ps at %s is above 10%% of %.0f ps" $clock $skew $corner $period]
      incr failures
    }
    if {$corner eq "slow" && $high > 450.0} {
      note [format "FAIL %s insertion delay %.1f ps at SS is above 450 ps" $clock $high]
      incr failures
    }
  }
}

# Measure the macro clock pins against the register mean of clk
if {![dict exists $means clk]} {
  error "clocks: clk reaches no register"
}
set macro_pins 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set pin_name [[$iterm getMTerm] getName]
    if {$pin_name ni {clk wclk rclk}} {
      continue
    }
    incr macro_pins
    set pin [get_pins [$inst getName]/$pin_name]
    set arrivals [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    foreach corner {slow fast} {
      if {![dict exists $arrivals clk $corner]} {
        note "FAIL [$inst getName]/$pin_name has no clk arrival at $corner"
        incr failures
        continue
      }
      set lead [expr {[dict get $means clk $corner] - [sta::time_sta_ui [dict get $arrivals clk $corner]]}]
      set offset($corner) $lead
      set bad [expr {$corner eq "slow" ? ($lead < 30.0 || $lead > 90.0) : ($lead <= 0.0)}]
      if {$bad} {
        note [format "FAIL %s/%s is %.1f ps ahead of the register mean at %s" [$inst getName] $pin_name $lead $corner]
        incr failures
      }
    }
    if {[info exists offset(slow)] && [info exists offset(fast)]} {
      note [format "macro    %-52s ahead %5.1f ps at SS, %5.1f ps at FF" [$inst getName]/$pin_name $offset(slow) \
        $offset(fast)]
    }
    unset -nocomplain offset
  }
}
if {$macro_pins != 33} {
  note "FAIL found $macro_pins macro clock pins, not 33"
  incr failures
}

# Write the report and give the verdict
if {$report_file ne ""} {
  set channel [open $report_file w]
  puts $channel [join $lines "\n"]
  close $channel
}
if {$failures > 0} {
  error "clocks: FAIL, $failures limits missed"
}
puts "clocks: PASS"
