# Threshold voltage mix

if {![info exists ::env(MEE_CHECK_DB)]} {
  error "vt: MEE_CHECK_DB is not set"
}
set db_file $::env(MEE_CHECK_DB)
if {![file isfile $db_file]} {
  error "vt: $db_file does not exist"
}
puts "vt: reading $db_file"
read_db $db_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  error "vt: $db_file holds no block"
}

# Sort the instances by LEF class. Macros are BLOCK, taps CORE WELLTAP, and fillers and decaps CORE SPACER, so
# none of them is counted. Every other class the design may hold is a standard cell that is counted.
set counted_classes {CORE CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}
set cells {}
set excluded [dict create macros 0 taps 0 fillers 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set class [$master getType]
  if {[$master isBlock]} {
    dict incr excluded macros
  } elseif {$class eq "CORE_WELLTAP"} {
    dict incr excluded taps
  } elseif {$class eq "CORE_SPACER"} {
    dict incr excluded fillers
  } elseif {$class in $counted_classes} {
    lappend cells $inst
  } else {
    error "vt: [$inst getName] is a [$master getName] of class $class, which the check does not know"
  }
}
if {[llength $cells] == 0} {
  error "vt: $db_file holds no standard cells"
}

# Swap cells to their SLVT twins for the fault mode
if {[info exists ::env(MEE_FORCE_SLVT_PCT)]} {
  set forced $::env(MEE_FORCE_SLVT_PCT)
  if {![string is double -strict $forced] || $forced < 0 || $forced > 100} {
    error "vt: MEE_FORCE_SLVT_PCT is $forced, not a percentage"
  }
  set wanted [expr {int(ceil($forced / 100.0 * [llength $cells]))}]
  set db [ord::get_db]
  set swapped 0
  foreach inst $cells {
    if {$swapped >= $wanted} break
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> stem]} continue
    set twin [$db findMaster ${stem}_ASAP7_75t_SL]
    if {$twin ne "NULL" && [$inst swapMaster $twin]} {
      incr swapped
    }
  }
  if {$swapped < $wanted} {
    error "vt: only $swapped of the $wanted cells wanted for the fault mode have an SLVT twin"
  }
  puts "vt: fault mode, $swapped cells ([format %.1f $forced]%) swapped to their SLVT twins"
}

# Count by the master name suffix
set flavours [dict create SL 0 L 0 R 0]
foreach inst $cells {
  set name [[$inst getMaster] getName]
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> flavour]} {
    error "vt: [$inst getName] is a $name, which has no ASAP7 threshold suffix"
  }
  dict incr flavours $flavour
}

set total [llength $cells]
puts "vt: [dict get $excluded macros] macros, [dict get $excluded taps] taps and [dict get $excluded fillers] fillers not counted"
foreach {flavour label} {SL SLVT L LVT R RVT} {
  set count [dict get $flavours $flavour]
  puts [format "vt: %-4s %7d cells, %6.2f%%" $label $count [expr {100.0 * $count / $total}]]
}
puts "vt: total $total standard cells"

set share [expr {100.0 * [dict get $flavours SL] / $total}]
if {$share > 35.0} {
  error [format "vt: VT FAIL, SLVT is %.2f%% of the cells, above 35%%" $share]
}
puts [format "vt: VT PASS, SLVT is %.2f%% of the cells, at most 35%%" $share]
