# Supply feed points for the drop analysis

# Print one feed point a net on a 40 um grid, each on the nearest M9 strap of that net. The points stand in for
# the chiplet's bumps.
read_db $::env(MEE_CHECK_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
foreach name {VDD VSS} {
  set centres {}
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend centres [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
  set centres [lsort -unique -integer $centres]
  set points {}
  for {set y [expr {[$core yMin] + 20 * $dbu}]} {$y < [$core yMax]} {incr y [expr {40 * $dbu}]} {
    for {set x [expr {[$core xMin] + 20 * $dbu}]} {$x < [$core xMax]} {incr x [expr {40 * $dbu}]} {
      set best [lindex $centres 0]
      foreach centre $centres {
        if {abs($centre - $x) < abs($best - $x)} {
          set best $centre
        }
      }
      lappend points [format {["M9", %.3f, %.3f]} [expr {$best / double($dbu)}] [expr {$y / double($dbu)}]]
    }
  }
  puts "sources.$name = \[[join $points {, }]\]"
}
