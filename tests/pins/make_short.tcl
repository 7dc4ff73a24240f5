# Shortened outline test input

# This only makes a test input for scripts/compare_pins.tcl, never a design database. It lowers the die top of a
# placed base database by the north strip and moves the north pins down with it. Rows, macros and the power grid
# are left where they were, so the result is good for the pin comparison and nothing else.
set base_file $::env(MEE_BASE_DB)
set output [expr {[info exists ::env(MEE_FIXTURE_DB)] ? $::env(MEE_FIXTURE_DB) : "build/pins/short_test.odb"}]
if {![file isfile $base_file]} {
  error "fixture: $base_file does not exist"
}
puts "fixture: reading $base_file"
read_db $base_file

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set strip [expr {round(8.64 * $dbu)}]
set die [$block getDieArea]
set top [$die yMax]

# Move every pin that lies on the die top down by the strip
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    set boxes [$bpin getBoxes]
    if {[llength $boxes] == 0 || [[lindex $boxes 0] yMax] < $top} continue
    set status [$bpin getPlacementStatus]
    set saved [lmap box $boxes {list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]}]
    odb::dbBPin_destroy $bpin
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $saved {
      lassign $shape layer x1 y1 x2 y2
      odb::dbBox_create $bpin $layer $x1 [expr {$y1 - $strip}] $x2 [expr {$y2 - $strip}]
    }
    $bpin setPlacementStatus $status
    incr moved
  }
}
if {$moved == 0} {
  error "fixture: no pin lies on the die top of $base_file"
}
puts "fixture: moved $moved north pins down by [expr {$strip / double($dbu)}] um"

# Lower the die and core tops
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [$die xMax] [expr {$top - $strip}]]
set core [$block getCoreArea]
$block setCoreArea [odb::new_Rect [$core xMin] [$core yMin] [$core xMax] [expr {[$core yMax] - $strip}]]
set die [$block getDieArea]
puts "fixture: die is now [expr {[$die dx] / double($dbu)}] by [expr {[$die dy] / double($dbu)}] um"

file mkdir [file dirname $output]
write_db $output
puts "fixture: wrote $output"
