# Threshold swap before timing repair

# Move the logic on every path short of the margin from LVT to its SLVT twin of the same footprint, in rounds,
# until no path is short or SLVT reaches its share. Flops and clock gates stay LVT, as the plan has them, and
# sizing and buffering are left to repair_timing, which follows.
set vt_margin $::env(MEE_VT_SWAP_MARGIN)
set vt_share $::env(MEE_VT_SWAP_SHARE)
set vt_rounds $::env(MEE_VT_SWAP_ROUNDS)
estimate_parasitics -placement

# count row cells and SLVT cells
set vt_block [ord::get_db_block]
set vt_total 0
set vt_slvt 0
foreach inst [$vt_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr vt_total
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr vt_slvt
  }
}
if {$vt_total == 0} {
  error "vt_swap: no row cells in the design"
}
set vt_limit [expr {int($vt_total * $vt_share / 100.0)}]
puts [format "vt_swap: %d row cells, %d SLVT, limit %d (%s%%), margin %s ps" $vt_total $vt_slvt $vt_limit $vt_share $vt_margin]
report_worst_slack -max -digits 1
report_tns -digits 1

# swap the driving cells of each short path's worst arrival
for {set round 1} {$round <= $vt_rounds} {incr round} {
  set swapped 0
  set paths [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -slack_max $vt_margin]
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set cell [get_property [$pin instance] liberty_cell]
      set name [get_name $cell]
      if {![string match *_ASAP7_75t_L $name] || [regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $name]} {
        continue
      }
      set twin [get_lib_cells -quiet */[string range $name 0 end-1]SL]
      if {$twin eq ""} {
        continue
      }
      if {$vt_slvt >= $vt_limit} {
        break
      }
      replace_cell [$pin instance] [lindex $twin 0]
      incr swapped
      incr vt_slvt
    }
  }

  # Estimate again, because a swapped cell's nets lose their parasitics and would read fast
  estimate_parasitics -placement
  puts [format "vt_swap: round %d, %d paths short of the margin, %d cells swapped, %d SLVT (%.1f%%), worst slack %.1f ps" \
    $round [llength $paths] $swapped $vt_slvt [expr {100.0 * $vt_slvt / $vt_total}] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]]]
  if {$swapped == 0} {
    break
  }
}
report_worst_slack -max -digits 1
report_tns -digits 1
