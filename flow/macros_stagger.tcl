# Trial macro plan 'stagger': the macro rows overlap as little as the core allows
#
# In the plan's rows (flow/macros.tcl), both rows hold macros from x 17 to 214 um, so that any east-west line there
# crosses two macros, and over them only M6 runs east-west. A global-routing probe of the placed base (run r11,
# scripts/grt_probe.tcl) left 26,220 overflowing edges, 98% of them on the east-west layers M2, M4 and M6, while
# M5 and M7 were 46% and 18% used. This plan keeps each row's order and faces but staggers the rows: the south row
# holds half 0 of the four counter-data ways, the key store and the pending register files, and the north row
# holds half 1 of the ways against the east edge. Most vertical cuts through the core then cross one macro row.
#
# Result (r11): the same probe left 54,559 overflowing edges and 6.8% more wire, since the two halves of each way then
# lie some 170 um apart east to west. The plan's rows stay.
#
# The trial variant 'stagger' (flow/stagger.mk) reads this file as its macro placement; the base and the shortened
# outline don't. It first runs the plan's placement, for its lookups, sizes and checks, and then moves every macro.

source $::env(MEE_ROOT)/flow/macros.tcl

# place_macro refuses a macro that overlaps a placed one, itself included, so take off all but the tags, which stay
# at the mouths of the south row's channels as in the plan
set tag_names [lmap inst [dict values $counter_tags] {$inst getName}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst getName] ni $tag_names} {
    $inst setPlacementStatus UNPLACED
  }
}

# South row: half 0 of ways 0 to 3, as in the plan, then the key store with its pins east
for {set way 0} {$way < 4} {incr way} {
  set orientation [expr {$way % 2 == 0 ? "MY" : "R0"}]
  put_macro [dict get $counter_data [expr {2 * $way}]] $way_left($way) $south_row $orientation
}
set key_left [expr {$counter_right + $key_gap}]
put_macro [dict get $key_store store] $key_left $south_row MY
set key_right [expr {$key_left + $data_width}]

# North row: half 1 of ways 0 to 3 in the plan's pairs, ending at the east strip
set north_left [expr {$core_right - $east_strip - 2 * $pair_width - $back_to_back}]
for {set way 0} {$way < 4} {incr way} {
  set pair [expr {$way / 2}]
  set x [expr {$north_left + $pair * ($pair_width + $back_to_back)}]
  if {$way % 2 == 0} {
    set orientation MY
  } else {
    set x [expr {$x + $data_width + $way_channel}]
    set orientation R0
  }
  put_macro [dict get $counter_data [expr {2 * $way + 1}]] $x $north_row $orientation
}

# Pending register files in one row on the south edge, east of the key store: each beat's two files face each other
# across a pin channel, and the beats stand back to back. The two header files stand west of them, stacked, with
# their pins west toward the key store's pins across a channel.
set beat_width [expr {2 * $file_width + $file_channel}]
set files_left [expr {$core_right - $east_strip - 4 * $beat_width - 3 * $file_gap}]
for {set beat 0} {$beat < 4} {incr beat} {
  set x [expr {$files_left + $beat * ($beat_width + $file_gap)}]
  put_macro [dict get $pending_data [expr {2 * $beat}]] $x $south_row MY
  put_macro [dict get $pending_data [expr {2 * $beat + 1}]] [expr {$x + $file_width + $file_channel}] $south_row R0
}
set head_left [expr {$files_left - $file_gap - $file_width}]
put_macro [dict get $pending_head 0] $head_left $south_row R0
put_macro [dict get $pending_head 1] $head_left [expr {$south_row + $file_height + 2.16}] R0

set key_channel [expr {$head_left - $key_right}]
puts [format "macros: stagger: north row from %.2f um, %.2f um between the key store and the header files" \
  $north_left $key_channel]
if {$key_channel < $way_channel} {
  error "macros: stagger: the key store's channel is narrower than a way's"
}
if {$north_left < $core_left + $west_strip} {
  error "macros: stagger: the north row does not fit"
}
