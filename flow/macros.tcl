# Macro placement

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Channel and strip widths in um, on the 2.16 um grid of rows and M4 tracks
set west_strip 15.12
set east_strip 6.48
set way_channel 12.96
set back_to_back 2.16
set key_gap 2.16
set file_channel 8.64
set file_gap 2.16

# Find the macros by master and instance name
proc find_macros_named {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern $name -> index]} {
      dict set found $index $inst
    }
  }
  return $found
}
set counter_data [find_macros_named fakeram7_64x256 {u_counter_cache.*u_ctr_data_(\d+)}]
set counter_tags [find_macros_named fakeram7_64x28 {u_counter_cache.*u_ctr_tag_(\d+)}]
set key_store [find_macros_named fakeram7_64x256 {u_aes_core.*u_key_(store)}]
set pending_data [find_macros_named fakeregfile_64x64 {u_pending_buffer.*u_pend_data_(\d+)}]
set pending_head [find_macros_named fakeregfile_64x64 {u_pending_buffer.*u_pend_head_(\d+)}]
foreach {group count} {counter_data 8 counter_tags 4 key_store 1 pending_data 8 pending_head 2} {
  if {[dict size [set $group]] != $count} {
    error "macros: found [dict size [set $group]] of $count $group macros"
  }
}

# Place one macro by its lower left corner, snapped down to the site width and the M4 pitch
proc put_macro {inst x y orientation} {
  set x [expr {floor($x / 0.054 + 1e-6) * 0.054}]
  set y [expr {floor($y / 0.048 + 1e-6) * 0.048}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  puts [format "macros: %-44s %8.3f %8.3f %s" [$inst getName] $x $y $orientation]
}

set data_master [[dict get $counter_data 0] getMaster]
set data_width [expr {[$data_master getWidth] / double($dbu)}]
set data_height [expr {[$data_master getHeight] / double($dbu)}]
set south_row $core_bottom
set north_row [expr {$core_top - $data_height}]

# Counter data. Way w half h is macro 2w+h. Half 0 is in the south row and half 1 in the north row. The ways of
# a pair face each other across a channel, the even way mirrored (pins east) and the odd way upright (pins west).
set pair_width [expr {2 * $data_width + $way_channel}]
for {set way 0} {$way < 4} {incr way} {
  set pair [expr {$way / 2}]
  set x [expr {$core_left + $west_strip + $pair * ($pair_width + $back_to_back)}]
  if {$way % 2 == 0} {
    set orientation MY
  } else {
    set x [expr {$x + $data_width + $way_channel}]
    set orientation R0
  }
  put_macro [dict get $counter_data [expr {2 * $way}]] $x $south_row $orientation
  put_macro [dict get $counter_data [expr {2 * $way + 1}]] $x $north_row $orientation
  set way_left($way) $x
}
set counter_right [expr {$way_left(3) + $data_width}]

# Counter tags sit on the south row at the mouth of their way's channel, with pins toward it
set tag_master [[dict get $counter_tags 0] getMaster]
set tag_width [expr {[$tag_master getWidth] / double($dbu)}]
set tag_row [expr {$south_row + $data_height + 2.16}]
for {set way 0} {$way < 4} {incr way} {
  if {$way % 2 == 0} {
    put_macro [dict get $counter_tags $way] [expr {$way_left($way) + $data_width - $tag_width}] $tag_row MY
  } else {
    put_macro [dict get $counter_tags $way] $way_left($way) $tag_row R0
  }
}

# Key store in the north row beside the counters, pins east toward the key expander
set key_left [expr {$counter_right + $key_gap}]
put_macro [dict get $key_store store] $key_left $north_row MY
set key_right [expr {$key_left + $data_width}]

# Pending register files in columns at the east edge, two stacked in each row. Beat j is in files 2j and 2j+1,
# which face each other across a pin channel. The header files stand west of them, back to back with the even
# files, with their pins toward the logic.
set file_master [[dict get $pending_data 0] getMaster]
set file_width [expr {[$file_master getWidth] / double($dbu)}]
set file_height [expr {[$file_master getHeight] / double($dbu)}]
set odd_column [expr {$core_right - $east_strip - $file_width}]
set even_column [expr {$odd_column - $file_channel - $file_width}]
set head_column [expr {$even_column - $file_gap - $file_width}]
set stack_south [list $south_row [expr {$south_row + $file_height + 2.16}]]
set stack_north [list [expr {$core_top - 2 * $file_height - 2.16}] [expr {$core_top - $file_height}]]
set levels [concat $stack_south $stack_north]
for {set beat 0} {$beat < 4} {incr beat} {
  set y [lindex $levels $beat]
  put_macro [dict get $pending_data [expr {2 * $beat}]] $even_column $y MY
  put_macro [dict get $pending_data [expr {2 * $beat + 1}]] $odd_column $y R0
}
put_macro [dict get $pending_head 0] $head_column [lindex $stack_south 1] R0
put_macro [dict get $pending_head 1] $head_column [lindex $stack_north 0] R0
set pair_left $head_column

# Check the room left for the key expander between the key store and the files
set expander_room [expr {$pair_left - $key_right}]
puts [format "macros: %.2f um between the key store and the register files" $expander_room]
if {$expander_room < 10.0} {
  error "macros: the core is too narrow for this macro plan"
}
