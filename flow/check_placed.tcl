# Placed design checks

set platform $::env(MEE_FLOW_HOME)/platforms/asap7
set mode $::env(MEE_MODE)
puts "placed: reading $::env(MEE_CHECK_DB) for mode $mode"
read_db $::env(MEE_CHECK_DB)
foreach lib [concat [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_*.lib*] [glob $platform/lib/NLDM/asap7sc7p5t_*_SLVT_SS_*.lib*]] {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
foreach macro {fakeram7_64x256 fakeram7_64x28 fakeregfile_64x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
set failures 0

# Read the mode's constraints and stop on any name that matches nothing. The reader's messages go to a file,
# because read_sdc inside with_output_to_variable leaves the constraints unread.
set sdc_log_file [file tempfile sdc_log_path]
close $sdc_log_file
sta::redirect_file_begin $sdc_log_path
read_sdc constraints/mee_$mode.sdc
sta::redirect_file_end
set sdc_log_file [open $sdc_log_path]
set sdc_log [read $sdc_log_file]
close $sdc_log_file
file delete $sdc_log_path
puts $sdc_log
set unmatched [regexp -all -line {^(\[WARNING|\[ERROR|Warning|Error).*} $sdc_log]
if {$unmatched > 0} {
  puts "placed: FAIL $unmatched warnings while reading constraints/mee_$mode.sdc"
  incr failures
}

# Unconstrained endpoints, unclocked registers, loops and generated clocks
sta::with_output_to_variable setup_log {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops -generated_clocks
}
puts $setup_log
if {[regexp -line {^Warning.*} $setup_log]} {
  puts "placed: FAIL check_setup found problems in mode $mode"
  incr failures
} else {
  puts "placed: every endpoint is constrained in mode $mode"
}

# Legal placement of cells and macros
if {[catch {check_placement -verbose} message]} {
  puts "placed: FAIL $message"
  incr failures
} else {
  puts "placed: placement is legal"
}

# Supply nets joined up
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    puts "placed: FAIL $net: $message"
    incr failures
  } else {
    puts "placed: $net reaches every cell and macro"
  }
}

if {$failures > 0} {
  puts "placed: CHECK FAIL ($failures faults)"
  exit 1
}
puts "placed: CHECK PASS"
