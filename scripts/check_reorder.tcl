# Scan reorder connectivity check

read_db $::env(MEE_CHECK_DB)
set block [ord::get_db_block]
puts "reorder check: reading $::env(MEE_CHECK_DB)"

# Trace a net back through buffers to the pin or port that drives it
proc functional_source {net} {
  while {1} {
    if {$net eq "NULL"} {
      return "none"
    }
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      return [expr {[llength $ports] ? "port [[lindex $ports 0] getName]" : "none"}]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master] && ![string match HB* $master]} {
      return "[$inst getName]/[[$driver getMTerm] getName]"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Record the source of every input pin but the scan inputs, and of every output port
proc functional_sources {} {
  set block [ord::get_db_block]
  set sources [dict create]
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match HB* $master]} {
      continue
    }
    foreach pin [$inst getITerms] {
      if {![$pin isInputSignal] || [[$pin getMTerm] getName] eq "SI"} {
        continue
      }
      dict set sources "[$inst getName]/[[$pin getMTerm] getName]" [functional_source [$pin getNet]]
    }
  }
  foreach port [$block getBTerms] {
    if {[$port getIoType] eq "OUTPUT" && ![string match scan_out* [$port getName]]} {
      dict set sources "port [$port getName]" [functional_source [$port getNet]]
    }
  }
  return $sources
}

set before [functional_sources]
puts "reorder check: [dict size $before] functional pins and ports traced"

# Reorder the chains as the clock tree stage does
source $::env(MEE_ROOT)/flow/scan_reorder.tcl

set after [functional_sources]
set changed 0
dict for {pin source} $before {
  set now [expr {[dict exists $after $pin] ? [dict get $after $pin] : "gone"}]
  if {$now ne $source} {
    incr changed
    if {$changed <= 10} {
      puts "reorder check: FAIL $pin was driven from $source, now from $now"
    }
  }
}

# Trace the chains again from their ports
source $::env(MEE_ROOT)/flow/scan_chains.tcl
set chains [scan_chains $::env(MEE_SCAN_CHAINS)]
puts "reorder check: [llength $chains] chains trace from scan_in to scan_out after the reorder"
if {$changed} {
  puts "reorder check: FAIL, $changed functional pins changed their source"
  exit 1
}
puts "reorder check: PASS, no functional pin changed its source"
