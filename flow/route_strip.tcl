# Take the wires off the nets that flow/route_strip.py lists, so that the detailed router's incremental passes route
# them again from their guides instead of stopping on a pin without access point in their box (DRT-1231)
proc mee_strip_wires {listing} {
  if {![file readable $listing]} {
    error "route_strip: $listing is missing; flow/route_strip.py runs first"
  }
  set block [ord::get_db_block]
  set stripped 0
  set in [open $listing]
  while {[gets $in line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set name [lindex [split $line " "] 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      close $in
      error "route_strip: net $name of $listing is not in the database"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr stripped
    }
  }
  close $in
  puts "route_strip: wires taken off $stripped nets ($listing)"
  return $stripped
}
