# Placement bounds for the logic of the west ports, ahead of global placement
#
# Global placement put the registers of the R channel (they drive noc_rdata) beside the pending buffer at the east
# edge, 300 um from their west pins: each data bit has one net to its pin and one from the buffer, so wire length
# does not choose a side. noc_rready then selected every register across the die, the worst path of the placement
# (run r16). A fence region beside the pins holds these registers, and the logic that
# feeds only them, during global placement. flow/port_bounds_release.tcl removes the region again before the
# resizer, so that later stages and the written design carry no region.
#
# The AR channel starts a counter lookup in the cycle of its handshake, so noc_arvalid steers the macros' enables
# through the dispatch's issue. Placement put that issue logic 150 um east of the pins, near the AES core
# whose queue room it also reads, and each port-to-macro path crossed the die twice (runs r16 and r17c). A second
# region beside the AR pins holds the logic within eight levels of the AR inputs, so that each such path leaves the
# port's corner once, on one buffered wire; the other inputs of that logic come from registers, with a whole cycle.
#
# Each bound: name, edge, the ports whose pin span it faces, the register name patterns it holds with the logic that
# feeds only them (MEE_BOUND_CONE_DEPTH levels), and the input ports whose logic it holds (MEE_BOUND_PORT_DEPTH
# levels, up to registers and macros). A later bound stops short of an earlier one beside the same pins.

set bounds {
  {noc_r west {noc_rdata* noc_rid* noc_rresp* noc_rlast* noc_rvalid noc_rready} {noc_r* u_noc_slave.ro_*} {}}
  {noc_ar west {noc_ar*} {} {noc_ar*}}
}
set density $::env(MEE_BOUND_DENSITY)
set cone_depth $::env(MEE_BOUND_CONE_DEPTH)
set port_depth $::env(MEE_BOUND_PORT_DEPTH)

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc is_register {inst} {
  return [regexp {^(DFF|SDF|DHL|DLL|ICG)} [[$inst getMaster] getName]]
}

# The instances that drive each input of an instance
proc drivers_of {inst} {
  set drivers {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers [$other getInst]
      }
    }
  }
  return $drivers
}

# True when every load of every output of an instance is in the set
proc feeds_only {inst members} {
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      continue
    }
    if {[llength [$net getBTerms]] > 0} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal] && ![dict exists $members [[$other getInst] getName]]} {
        return 0
      }
    }
  }
  return 1
}

# each macro's box grown by its halo
set macro_keepouts {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set macro [$inst getBBox]
  set halo [$inst getHalo]
  set margin [expr {$halo eq "NULL" ? 0 : [$halo xMax]}]
  lappend macro_keepouts [list [$inst getName] [expr {[$macro xMin] - $margin}] [expr {[$macro yMin] - $margin}] \
    [expr {[$macro xMax] + $margin}] [expr {[$macro yMax] + $margin}]]
}

set placed_boxes {}
foreach bound $bounds {
  lassign $bound name edge port_patterns register_patterns input_patterns

  # registers by name
  set members {}
  foreach inst [$block getInsts] {
    if {![is_register $inst]} {
      continue
    }
    foreach pattern $register_patterns {
      if {[string match $pattern [$inst getName]]} {
        dict set members [$inst getName] $inst
        break
      }
    }
  }
  set register_count [dict size $members]
  if {$register_count == 0 && [llength $register_patterns] > 0} {
    error "bounds: $name matches no register"
  }

  # logic that feeds only the bound's instances, a level at a time
  for {set level 0} {$level < $cone_depth} {incr level} {
    set added {}
    dict for {member_name inst} $members {
      foreach driver [drivers_of $inst] {
        set driver_name [$driver getName]
        if {[dict exists $members $driver_name] || [dict exists $added $driver_name]} {
          continue
        }
        if {[is_register $driver] || [[$driver getMaster] isBlock] || [$driver isFixed]} {
          continue
        }
        if {[feeds_only $driver $members]} {
          dict set added $driver_name $driver
        }
      }
    }
    set members [dict merge $members $added]
  }

  # logic driven from the input ports, a level at a time, up to registers and macros; cells already held by an
  # earlier bound stay there
  set frontier {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} {
      continue
    }
    foreach pattern $input_patterns {
      if {[string match $pattern [$bterm getName]]} {
        set net [$bterm getNet]
        if {$net ne "NULL"} {
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
              lappend frontier [$iterm getInst]
            }
          }
        }
        break
      }
    }
  }
  if {[llength $input_patterns] > 0 && [llength $frontier] == 0} {
    error "bounds: $name input ports drive nothing"
  }
  for {set level 0} {$level < $port_depth && [llength $frontier] > 0} {incr level} {
    set next {}
    foreach inst $frontier {
      set inst_name [$inst getName]
      if {[dict exists $members $inst_name] || [is_register $inst] || [[$inst getMaster] isBlock] || [$inst isFixed]
          || [$inst getGroup] ne "NULL"} {
        continue
      }
      dict set members $inst_name $inst
      foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        foreach other [[$iterm getNet] getITerms] {
          if {[$other isInputSignal]} {
            lappend next [$other getInst]
          }
        }
      }
    }
    set frontier $next
  }
  if {[dict size $members] == 0} {
    error "bounds: $name holds nothing"
  }

  # area of the members
  set area 0
  dict for {member_name inst} $members {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }

  # pin span on the edge
  set low {}
  set high {}
  foreach bterm [$block getBTerms] {
    foreach pattern $port_patterns {
      if {[string match $pattern [$bterm getName]]} {
        set box [$bterm getBBox]
        if {$edge in {west east}} {
          set low [expr {$low eq "" ? [$box yMin] : min($low, [$box yMin])}]
          set high [expr {$high eq "" ? [$box yMax] : max($high, [$box yMax])}]
        } else {
          set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
          set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
        }
        break
      }
    }
  }
  if {$low eq ""} {
    error "bounds: $name faces no pin"
  }

  # The region faces the pin span. It reaches into the core as far as the density needs, but no nearer than its halo
  # to a macro beside the span; where that is too shallow, it grows along the edge away from the north macros,
  # southward. Edges are snapped to rows and sites.
  set row [[lindex [$block getRows] 0] getSite]
  set site_width [$row getWidth]
  set row_height [$row getHeight]
  if {$edge ni {west east}} {
    error "bounds: edge $edge is not handled"
  }
  set room [expr {[$core xMax] - [$core xMin]}]
  foreach keepout $macro_keepouts {
    lassign $keepout macro_name mx0 my0 mx1 my1
    if {$my0 < $high && $my1 > $low} {
      if {$edge eq "west"} {
        set room [expr {min($room, $mx0 - [$core xMin])}]
      } else {
        set room [expr {min($room, [$core xMax] - $mx1)}]
      }
    }
  }
  set room [expr {int(floor(double($room) / $site_width)) * $site_width}]
  set span [expr {$high - $low}]
  set depth [expr {int(ceil($area / $density / $span / $site_width)) * $site_width}]
  if {$depth > $room} {
    set depth $room
    set low [expr {$high - int(ceil($area / $density / $depth))}]
  }
  set low [expr {[$core yMin] + int(floor(double($low - [$core yMin]) / $row_height)) * $row_height}]
  set high [expr {[$core yMin] + int(floor(double($high - [$core yMin]) / $row_height)) * $row_height}]
  # Stop short of an earlier bound on the same edge, below it or above it, and grow away from it when the room is
  # too shallow for the area.
  foreach earlier $placed_boxes {
    lassign $earlier earlier_edge ex0 ey0 ex1 ey1
    if {$earlier_edge eq $edge && $low < $ey1 && $high > $ey0} {
      if {$high - $ey0 <= $ey1 - $low} {
        set high $ey0
        set low [expr {min($low, $high - $row_height)}]
        set depth [expr {int(ceil($area / $density / ($high - $low) / $site_width)) * $site_width}]
        if {$depth > $room} {
          set depth $room
          set low [expr {$high - int(ceil($area / $density / $depth / $row_height)) * $row_height}]
        }
      } else {
        set low $ey1
        set high [expr {max($high, $low + $row_height)}]
        set depth [expr {int(ceil($area / $density / ($high - $low) / $site_width)) * $site_width}]
        if {$depth > $room} {
          set depth $room
          set high [expr {$low + int(ceil($area / $density / $depth / $row_height)) * $row_height}]
        }
      }
    }
  }
  if {$low < [$core yMin] || $high > [$core yMax] || $high - $low < $row_height} {
    error "bounds: $name has no room beside its pins"
  }

  if {$edge eq "west"} {
    set box [list [$core xMin] $low [expr {[$core xMin] + $depth}] $high]
  } else {
    set box [list [expr {[$core xMax] - $depth}] $low [$core xMax] $high]
  }
  lassign $box x0 y0 x1 y1

  # The region must leave the macros and their halos alone.
  foreach keepout $macro_keepouts {
    lassign $keepout macro_name mx0 my0 mx1 my1
    if {$mx0 < $x1 && $mx1 > $x0 && $my0 < $y1 && $my1 > $y0} {
      error "bounds: $name region overlaps macro $macro_name"
    }
  }

  lappend placed_boxes [list $edge {*}$box]
  set region [odb::dbRegion_create $block "bound_$name"]
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region "bound_$name"]
  dict for {member_name inst} $members {
    $group addInst $inst
  }
  puts [format "bounds: %s holds %d registers and %d logic cells, %.1f um2, in (%.2f %.2f) (%.2f %.2f) um" \
    $name $register_count [expr {[dict size $members] - $register_count}] [expr {$area / $dbu / $dbu}] \
    [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
}
