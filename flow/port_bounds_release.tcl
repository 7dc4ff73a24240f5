# Remove the placement bounds of flow/port_bounds.tcl after global placement, so that the resizer and the
# legaliser work on one region and no region is written with the design.

set block [ord::get_db_block]
set released 0
foreach region [$block getRegions] {
  if {![string match bound_* [$region getName]]} {
    error "bounds: unexpected region [$region getName]"
  }
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
  }
  odb::dbRegion_destroy $region
  incr released
}
puts "bounds: released $released regions"
