# Where the detailed router's markers lie, against the cells under them.
#
# Reads a database and the router's marker report (5_route_drc.rpt, or a global router's congestion report), bins the die in squares of MEE_BIN um, and
# prints for each bin the standard-cell utilization of its free area, the cell pins per 10 um2 and the number of
# markers, then the bins with the most markers, the layers of their markers and the units that their nets belong
# to. A missing input, an unreadable marker line or a report with no marker stops the script with an error.
#
#   openroad -exit scripts/route_hotspots.tcl   with MEE_DB, MEE_DRC_REPORT, MEE_BIN (default 12) in the environment

foreach name {MEE_DB MEE_DRC_REPORT} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    error "hotspots: $name is not set or not readable"
  }
}
set bin_um [expr {[info exists ::env(MEE_BIN)] ? double($::env(MEE_BIN)) : 12.0}]

read_db $::env(MEE_DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set columns [expr {int(ceil([$die dx] / ($bin_um * $dbu)))}]
set rows [expr {int(ceil([$die dy] / ($bin_um * $dbu)))}]

# Cell area and pins of each bin, by the cell's centre. Macros count as blocked area, so utilization is of what is
# free; taps and fillers count as area but not as pins.
proc bin_of {x y} {
  global bin_um dbu
  return "[expr {int($x / ($bin_um * $dbu))}],[expr {int($y / ($bin_um * $dbu))}]"
}
array set area {}
array set pins {}
array set blocked {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[$master isBlock]} {
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x [expr {$dbu / 2}]} {
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y [expr {$dbu / 2}]} {
        set key [bin_of $x $y]
        set blocked($key) [expr {[info exists blocked($key)] ? $blocked($key) + 0.25 : 0.25}]
      }
    }
    continue
  }
  if {[regexp {FILLER|DECAP} [$master getName]]} {
    continue
  }
  set key [bin_of [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  set cell_area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  set area($key) [expr {[info exists area($key)] ? $area($key) + $cell_area : $cell_area}]
  if {[regexp {TAP} [$master getName]]} {
    continue
  }
  set count [llength [$inst getITerms]]
  set pins($key) [expr {[info exists pins($key)] ? $pins($key) + $count : $count}]
}

# The unit of a net: the first level of its name, or else that of the instances it joins (flattened logic keeps
# its unit in the register names only), or 'supply'
array set unit_cache {}
proc unit_of {net_name} {
  global block unit_cache
  if {[info exists unit_cache($net_name)]} {
    return $unit_cache($net_name)
  }
  set unit ""
  if {[regexp {^(VDD|VSS)$} $net_name]} {
    set unit supply
  } elseif {[regexp {^(u_[a-z0-9_]+)\.} $net_name -> unit]} {
  } else {
    set net [$block findNet $net_name]
    set found {}
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        if {[regexp {^(u_[a-z0-9_]+)\.} [[$iterm getInst] getName] -> owner]} {
          dict incr found $owner
        }
      }
    }
    if {[dict size $found] == 0} {
      set unit "glue"
    } else {
      set unit [lindex [lsort -integer -decreasing -stride 2 -index 1 $found] 0]
    }
  }
  set unit_cache($net_name) $unit
  return $unit
}

# Markers: each is a 'violation type' line, a 'srcs' line and a 'bbox' line
array set markers {}
array set layers {}
array set units {}
set total 0
set sources {}
set report [open $::env(MEE_DRC_REPORT)]
while {[gets $report line] >= 0} {
  if {[regexp {^violation type:} $line]} {
    continue
  } elseif {[regexp {^\s*comment:} $line]} {
    continue
  } elseif {[regexp {^\s*srcs:(.*)$} $line -> list]} {
    set sources [regexp -all -inline {net:\S+} $list]
  } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
      -> x1 y1 x2 y2 layer]} {
    set key [bin_of [expr {($x1 + $x2) / 2 * $dbu}] [expr {($y1 + $y2) / 2 * $dbu}]]
    set markers($key) [expr {[info exists markers($key)] ? $markers($key) + 1 : 1}]
    dict incr layers($key) $layer
    foreach source $sources {
      dict incr units($key) [unit_of [string map {\\ {}} [string range $source 4 end]]]
    }
    incr total
  } elseif {[string trim $line] ne ""} {
    close $report
    error "hotspots: unread line in the marker report: $line"
  }
}
close $report
if {$total == 0} {
  error "hotspots: the marker report lists no marker"
}

puts [format "hotspots: %d markers, bins of %.1f um; each bin: utilization %% / pins per 10 um2 / markers, north row first" \
  $total $bin_um]
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line [format "y %5.1f" [expr {$row * $bin_um}]]
  for {set column 0} {$column < $columns} {incr column} {
    set key "$column,$row"
    set free [expr {$bin_um * $bin_um - ([info exists blocked($key)] ? $blocked($key) : 0)}]
    set used [expr {[info exists area($key)] ? $area($key) : 0}]
    set util [expr {$free > 1 ? 100.0 * $used / $free : 0}]
    set pin_density [expr {[info exists pins($key)] ? 10.0 * $pins($key) / max($free, 1) : 0}]
    append line [format " %3.0f/%3.0f/%4d" $util $pin_density [expr {[info exists markers($key)] ? $markers($key) : 0}]]
  }
  puts $line
}

set ranked [lsort -integer -decreasing -stride 2 -index 1 [array get markers]]
puts "hotspots: the ten bins with most markers"
foreach {key count} [lrange $ranked 0 19] {
  lassign [split $key ,] column row
  set top_layers [lrange [lsort -integer -decreasing -stride 2 -index 1 $layers($key)] 0 5]
  set top_units [lrange [lsort -integer -decreasing -stride 2 -index 1 $units($key)] 0 7]
  puts [format "  x %5.1f-%5.1f y %5.1f-%5.1f: %5d markers; layers %s; nets %s" [expr {$column * $bin_um}] \
    [expr {($column + 1) * $bin_um}] [expr {$row * $bin_um}] [expr {($row + 1) * $bin_um}] $count $top_layers $top_units]
}
