# Scan chain tracing

# Trace a pin's data back through buffers to a flop's QN or a port
proc scan_source {pin} {
  set net [$pin getNet]
  while {1} {
    if {$net eq "NULL"} {
      error "chains: [[$pin getInst] getName]/[[$pin getMTerm] getName] is on no net"
    }
    set driver NULL
    foreach load [$net getITerms] {
      if {[$load isOutputSignal]} {
        set driver $load
      }
    }
    if {$driver eq "NULL"} {
      return [list port [$net getName]]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      return [list flop $inst]
    }
    if {![string match BUF* $master] && ![string match HB* $master]} {
      error "chains: [$net getName] is driven by $master [$inst getName], not a buffer or a scan flop"
    }
    set net [[$inst findITerm A] getNet]
  }
}

# Trace every chain from its scan_in port to the flop that drives its scan_out. Returns a list, a chain an item, of
# the flops in order, the net at the first flop's SI and the pin that takes the last flop's QN.
proc scan_chains {chain_count} {
  set block [ord::get_db_block]
  set next [dict create]
  set flop_count 0
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    incr flop_count
    lassign [scan_source [$inst findITerm SI]] kind source
    if {$kind eq "flop"} {
      dict set next [$source getName] $inst
    } else {
      dict set next $source $inst
    }
  }
  set chains {}
  set chained 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set out_term [$block findBTerm "scan_out\[$chain\]"]
    if {$out_term eq "NULL" || [$out_term getNet] eq "NULL"} {
      error "chains: scan_out\[$chain\] is missing or unconnected"
    }
    # Walk back from the port while each net carries the scan path alone. The tail pin is where the path leaves
    # nets that also reach functional loads, so that moving it to a new last flop moves no functional load.
    set out_net [$out_term getNet]
    set driver NULL
    foreach pin [$out_net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq "NULL"} {
      error "chains: scan_out\[$chain\] has no driver"
    }
    set source [scan_source [[$driver getInst] findITerm A]]
    if {[lindex $source 0] ne "flop"} {
      error "chains: scan_out\[$chain\] does not trace back to a scan flop"
    }
    set last_flop [lindex $source 1]
    set tail_pin [[$driver getInst] findITerm A]
    while {1} {
      set net [$tail_pin getNet]
      set loads 0
      foreach pin [$net getITerms] {
        if {[$pin isInputSignal]} {
          incr loads
        }
      }
      set feeder NULL
      foreach pin [$net getITerms] {
        if {[$pin isOutputSignal]} {
          set feeder [$pin getInst]
        }
      }
      if {$loads > 1 || [llength [$net getBTerms]] > 0 || [$feeder getName] eq [$last_flop getName]} {
        break
      }
      set tail_pin [$feeder findITerm A]
    }

    # Walk the chain from the net of its scan_in port
    set in_term [$block findBTerm "scan_in\[$chain\]"]
    if {$in_term eq "NULL" || [$in_term getNet] eq "NULL"} {
      error "chains: scan_in\[$chain\] is missing or unconnected"
    }
    set head_net [[$in_term getNet] getName]
    if {![dict exists $next $head_net]} {
      error "chains: no flop follows scan_in\[$chain\]"
    }
    set current [dict get $next $head_net]
    set ordered [list $current]
    while {[dict exists $next [$current getName]]} {
      set current [dict get $next [$current getName]]
      lappend ordered $current
      if {[llength $ordered] > $flop_count} {
        error "chains: chain $chain loops"
      }
    }
    if {[$current getName] ne [$last_flop getName]} {
      error "chains: chain $chain ends at [$current getName], but scan_out\[$chain\] is driven from [$last_flop getName]"
    }
    lappend chains [list $ordered [[[lindex $ordered 0] findITerm SI] getNet] $tail_pin]
    incr chained [llength $ordered]
  }
  if {$chained != $flop_count} {
    error "chains: $chained flops in the chains, $flop_count scan flops in the design"
  }
  return $chains
}
