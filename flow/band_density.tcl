# Trial setting: a partial placement blockage over the band between the macro rows, from counter-data way 2 to the
# middle of way 3. The trial variant 'band' (flow/band.mk) runs this after the power grid check, in place of that
# check alone; the base and the shortened outline don't read it.
#
# The router's markers of both routed outlines lie mostly in that band and its channel (runs r08 and r09,
# make hotspots), where the counter cache's and the tree walker's wide buses meet the macro pins, at a cell
# utilization within the range of the bins without markers. The placer's routability mode had no free area left to spread them: its
# fillers were used up after two of its iterations (r06). With the blockage, the band takes at most
# MEE_BAND_DENSITY percent of its sites, so that global placement spreads that logic wider.

source $::env(MEE_ROOT)/flow/pdn_check.tcl

if {![info exists ::env(MEE_BAND_DENSITY)] || $::env(MEE_BAND_DENSITY) eq ""} {
  error "band: MEE_BAND_DENSITY is not set"
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# West edge of way 2 (macros 4 and 5) to the middle of way 3 (macros 6 and 7)
set west 1e12
set east -1e12
foreach inst [$block getInsts] {
  if {[regexp {u_ctr_data_([4-7])} [$inst getName] -> index] && [[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {$index < 6} {
      set west [expr {min($west, [$box xMin])}]
    } else {
      set east [expr {max($east, ([$box xMin] + [$box xMax]) / 2)}]
    }
  }
}
if {$east <= $west} {
  error "band: the counter-data macros of ways 2 and 3 were not found"
}

# From the top of the south row's macros, the tags included, to the foot of the north row's
set core [$block getCoreArea]
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set south [$core yMin]
set north [$core yMax]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock] || [$box xMax] <= $west || [$box xMin] >= $east} {
    continue
  }
  if {[$box yMax] < $middle} {
    set south [expr {max($south, [$box yMax])}]
  } else {
    set north [expr {min($north, [$box yMin])}]
  }
}
set region [lmap value [list $west $south $east $north] {expr {$value / double($dbu)}}]
create_blockage -region $region -max_density $::env(MEE_BAND_DENSITY)
puts [format "band: partial blockage at %s%% over x %.2f-%.2f y %.2f-%.2f um" $::env(MEE_BAND_DENSITY) \
  [lindex $region 0] [lindex $region 2] [lindex $region 1] [lindex $region 3]]
