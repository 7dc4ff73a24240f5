# Scan flop replacement

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Replace each plain flop with the scan flop of the same drive and Vt, under the same name. The masters' pins
# differ, so swapMaster refuses them. SI is left open until the chains are stitched.
set replaced 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    error "scan: no scan flop for $master_name"
  }
  set name [$inst getName]
  set scan_flop [odb::dbInst_create $block $scan_master "${name}_scan"]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net ne "NULL" && [$pin getSigType] ni {POWER GROUND}} {
      [$scan_flop findITerm [[$pin getMTerm] getName]] connect $net
    }
  }
  odb::dbInst_destroy $inst
  $scan_flop rename $name
  [$scan_flop findITerm SE] connect $scan_enable
  incr replaced
}
puts "scan: replaced $replaced flops"

# Stop if any other kind of flop is left, since it would be missing from the chains
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock] && ![string match SDFH* [$master getName]] && ![string match ICG* [$master getName]]} {
    error "scan: [$inst getName] is a [$master getName], which has no scan twin"
  }
}

# Join the test enable of every clock gate to scan_en, and remove the tie cells that held it low
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable_pin [$inst findITerm SE]
  set net [$enable_pin getNet]
  if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} {
    continue
  }
  $enable_pin disconnect
  if {$net ne "NULL"} {
    set ties {}
    set loads 0
    foreach pin [$net getITerms] {
      if {[string match TIE* [[[$pin getInst] getMaster] getName]]} {
        lappend ties [$pin getInst]
      } else {
        incr loads
      }
    }
    if {$loads == 0 && [llength [$net getBTerms]] == 0} {
      foreach tie $ties {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $net
    }
  }
  $enable_pin connect $scan_enable
  incr joined
}
puts "scan: joined $joined clock gates to scan_en"
