# Pin comparison between outlines

proc open_database {variable} {
  if {![info exists ::env($variable)]} {
    error "compare: $variable is not set"
  }
  set path $::env($variable)
  if {![file isfile $path]} {
    error "compare: $variable names $path, which does not exist"
  }
  puts "compare: reading $path"
  set db [odb::dbDatabase_create]
  odb::read_db $db $path
  set chip [$db getChip]
  if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
    error "compare: $path holds no block"
  }
  return $db
}

# Name the die edge that a box lies on, or inside or corner when it is not on exactly one
proc edge_of {box die} {
  set edges {}
  if {[$box xMin] <= [$die xMin]} { lappend edges west }
  if {[$box xMax] >= [$die xMax]} { lappend edges east }
  if {[$box yMin] <= [$die yMin]} { lappend edges south }
  if {[$box yMax] >= [$die yMax]} { lappend edges north }
  switch [llength $edges] {
    0 { return inside }
    1 { return [lindex $edges 0] }
    default { return corner }
  }
}

# Collect every terminal's edge and shapes. North shapes are kept relative to the die top, as
# {layer xMin xMax depth_of_yMax depth_of_yMin}, and the others as {layer xMin yMin xMax yMax}.
proc pin_table {db} {
  set block [[$db getChip] getBlock]
  set die [$block getDieArea]
  set top [$die yMax]
  set table [dict create]
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
      dict set table $name [dict create edge supply shapes {}]
      continue
    }
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] ne "NONE"} {
        lappend boxes {*}[$bpin getBoxes]
      }
    }
    if {[llength $boxes] == 0} {
      dict set table $name [dict create edge unplaced shapes {}]
      continue
    }
    set edges {}
    foreach box $boxes {
      lappend edges [edge_of $box $die]
    }
    set edge [lindex $edges 0]
    if {[llength [lsort -unique $edges]] > 1} {
      set edge split
    }
    set shapes {}
    foreach box $boxes {
      set layer [[$box getTechLayer] getName]
      if {$edge eq "north"} {
        lappend shapes [list $layer [$box xMin] [$box xMax] [expr {$top - [$box yMax]}] [expr {$top - [$box yMin]}]]
      } else {
        lappend shapes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    dict set table $name [dict create edge $edge shapes [lsort $shapes] x [lindex [lsort -integer [lmap shape $shapes {lindex $shape 1}]] 0]]
  }
  return $table
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc shape_text {edge shape} {
  lassign $shape layer a b c d
  if {$edge eq "north"} {
    return "$layer x [microns $a] to [microns $b], [microns $c] to [microns $d] below the die top"
  }
  return "$layer ([microns $a] [microns $b]) ([microns $c] [microns $d])"
}

set failures 0
proc difference {edge message} {
  global failures changes
  puts "compare: DIFF $message"
  incr failures
  dict incr changes $edge
}

set base_db [open_database MEE_BASE_DB]
set short_db [open_database MEE_SHORT_DB]
set dbu [[$base_db getTech] getDbUnitsPerMicron]
if {[[$short_db getTech] getDbUnitsPerMicron] != $dbu} {
  error "compare: the databases have different units ($dbu and [[$short_db getTech] getDbUnitsPerMicron] a micron)"
}
set base_block [[$base_db getChip] getBlock]
set short_block [[$short_db getChip] getBlock]

# Move one pin of the second database along its edge for the fault mode
if {[info exists ::env(MEE_MOVE_PIN)]} {
  set moved $::env(MEE_MOVE_PIN)
  set distance [expr {[info exists ::env(MEE_MOVE_UM)] ? $::env(MEE_MOVE_UM) : 0.384}]
  if {![string is double -strict $distance]} {
    error "compare: MEE_MOVE_UM is $distance, not a number"
  }
  set step [expr {round($distance * $dbu)}]
  if {$step == 0} {
    error "compare: MEE_MOVE_UM of $distance um is below one database unit, so it moves nothing"
  }
  set bterm [$short_block findBTerm $moved]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    error "compare: MEE_MOVE_PIN names $moved, which has no pin in the second database"
  }
  set die [$short_block getDieArea]
  foreach bpin [$bterm getBPins] {
    set status [$bpin getPlacementStatus]
    set saved {}
    foreach box [$bpin getBoxes] {
      set along [expr {[edge_of $box $die] in {west east} ? "y" : "x"}]
      lappend saved [list [$box getTechLayer] $along [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $saved {
      lassign $shape layer along x1 y1 x2 y2
      if {$along eq "y"} {
        odb::dbBox_create $bpin $layer $x1 [expr {$y1 + $step}] $x2 [expr {$y2 + $step}]
      } else {
        odb::dbBox_create $bpin $layer [expr {$x1 + $step}] $y1 [expr {$x2 + $step}] $y2
      }
    }
    $bpin setPlacementStatus $status
  }
  puts "compare: fault mode, $moved moved [format %.3f $distance] um along its edge in the second database"
}

# Compare the dies. Only the north edge may move.
set base_die [$base_block getDieArea]
set short_die [$short_block getDieArea]
puts "compare: base die ([microns [$base_die xMin]] [microns [$base_die yMin]]) ([microns [$base_die xMax]] [microns [$base_die yMax]])"
puts "compare: second die ([microns [$short_die xMin]] [microns [$short_die yMin]]) ([microns [$short_die xMax]] [microns [$short_die yMax]])"
puts "compare: die top moves by [microns [expr {[$short_die yMax] - [$base_die yMax]}]] um"
set changes [dict create]
foreach side {xMin yMin xMax} {
  if {[$base_die $side] != [$short_die $side]} {
    difference die "die $side is [microns [$base_die $side]] um in the base and [microns [$short_die $side]] um in the second"
  }
}

set base_pins [pin_table $base_db]
set short_pins [pin_table $short_db]

# Check that both hold the same ports
foreach name [lsort [dict keys $base_pins]] {
  if {![dict exists $short_pins $name]} {
    difference [dict get $base_pins $name edge] "$name is missing from the second database"
  }
}
foreach name [lsort [dict keys $short_pins]] {
  if {![dict exists $base_pins $name]} {
    difference [dict get $short_pins $name edge] "$name is an extra port in the second database"
  }
}

# Compare edges and shapes pin by pin
set counts [dict create]
set north_base {}
set north_short {}
foreach name [lsort -dictionary [dict keys $base_pins]] {
  set edge [dict get $base_pins $name edge]
  dict incr counts $edge
  if {![dict exists $short_pins $name]} continue
  set other [dict get $short_pins $name edge]
  if {$edge eq "supply"} continue
  if {$edge ni {west east south north}} {
    difference $edge "$name lies on no single edge in the base ($edge)"
    continue
  }
  if {$other ne $edge} {
    difference $edge "$name moves from the $edge edge to $other"
    continue
  }
  set before [dict get $base_pins $name shapes]
  set after [dict get $short_pins $name shapes]
  if {$before eq $after} {
    if {$edge eq "north"} {
      lappend north_base [list [dict get $base_pins $name x] $name]
      lappend north_short [list [dict get $short_pins $name x] $name]
    }
    continue
  }
  if {[llength $before] != [llength $after]} {
    difference $edge "$name has [llength $before] shapes in the base and [llength $after] in the second"
    continue
  }
  foreach old $before new $after {
    if {$old eq $new} continue
    set what {}
    if {[lindex $old 0] ne [lindex $new 0]} { lappend what layer }
    if {$edge eq "north"} {
      lassign $old layer x1 x2 d1 d2
      lassign $new layer x3 x4 d3 d4
      if {$x1 != $x3} { lappend what x }
      if {$x2 - $x1 != $x4 - $x3} { lappend what width }
      if {$d1 != $d3 || $d2 != $d4} { lappend what "y offset from the die top" }
    } elseif {[lrange $old 1 end] ne [lrange $new 1 end]} {
      lappend what box
    }
    difference $edge "$name [join $what {, }] changed: base [shape_text $edge $old], second [shape_text $edge $new]"
  }
  if {$edge eq "north"} {
    lappend north_base [list [dict get $base_pins $name x] $name]
    lappend north_short [list [dict get $short_pins $name x] $name]
  }
}

# Check the west-to-east order of the north pins
set order_base [lmap entry [lsort -integer -index 0 [lsort -index 1 $north_base]] {lindex $entry 1}]
set order_short [lmap entry [lsort -integer -index 0 [lsort -index 1 $north_short]] {lindex $entry 1}]
set position 0
foreach old $order_base new $order_short {
  if {$old ne $new} {
    difference north "north pin $position from the west is $old in the base and $new in the second"
  }
  incr position
}

# Summarize by edge
foreach edge {west east south north supply inside corner split unplaced die} {
  set count [expr {[dict exists $counts $edge] ? [dict get $counts $edge] : 0}]
  set changed [expr {[dict exists $changes $edge] ? [dict get $changes $edge] : 0}]
  if {$count == 0 && $changed == 0 && $edge ni {west east south north}} continue
  puts [format "compare: %-8s %4d pins, %d changes" $edge $count $changed]
}
puts "compare: supply terminals are matched by name only, because the power grid is rebuilt for each outline"
foreach edge {west east south north} {
  if {![dict exists $counts $edge]} {
    error "compare: the base has no $edge pins, so it is not a placed mee block"
  }
}

if {$failures > 0} {
  error "compare: PINS FAIL ($failures differences)"
}
puts "compare: PINS PASS"
