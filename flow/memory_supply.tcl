# MEMORY SUPPLIES
# The memories' supply pins are rings of their own, reachable in the LEF only from met5,
# which the chip owns. Each met3 bar of those rings is joined at its ends by a met3 stub to
# the nearest strap of its net beside the memory. A stub crosses only the 0.14 um frame of
# the LEF obstruction, where the memory's GDS has no metal.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set met3 [$tech findLayer met3]
set met4 [$tech findLayer met4]
set via [$tech findVia M3M4_PR]
set dbu [$block getDbUnitsPerMicron]
set ::overlap [expr {round(1.5 * $dbu)}]
set ::reach [expr {round(60 * $dbu)}]
set ::cut_pitch [expr {round(0.5 * $dbu)}]
set overlap $::overlap
set reach $::reach
set cut_pitch $::cut_pitch

# Nearest strap of the net on each side of a bar, as {side shape ...}
proc straps_beside {net bar outline layer reach} {
  set nearest [dict create]
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getTechLayer] != $layer || [$shape getDY] < [$shape getDX]} {
        continue
      }
      if {[$shape yMin] > [$bar yMin] || [$shape yMax] < [$bar yMax]} {
        continue
      }
      if {[$shape xMax] <= [$outline xMin] && [$shape xMin] >= [$outline xMin] - $reach} {
        set side west
        set distance [expr {[$outline xMin] - [$shape xMax]}]
      } elseif {[$shape xMin] >= [$outline xMax] && [$shape xMax] <= [$outline xMax] + $reach} {
        set side east
        set distance [expr {[$shape xMin] - [$outline xMax]}]
      } else {
        continue
      }
      if {![dict exists $nearest $side] || $distance < [lindex [dict get $nearest $side] 0]} {
        dict set nearest $side [list $distance $shape]
      }
    }
  }
  set found {}
  dict for {side entry} $nearest {
    lappend found $side [lindex $entry 1]
  }
  return $found
}

# Via stacks from the rails to a strap of the other net that a stub crosses would short the
# stub, so they are taken out there, and the rails keep their other straps. On the strap where
# the stub ends, only the stack's top vias give way to the stub's own, and a met3 patch over
# the strap joins the stack's pads to the stub.
set ::clearance [expr {round(0.5 * $dbu)}]
set clearance $::clearance
set spacing [expr {round(0.4 * $dbu)}]
proc via_top {shape} {
  set via [$shape getTechVia]
  if {$via == "NULL"} {
    set via [$shape getBlockVia]
  }
  return [[$via getTopLayer] getName]
}

proc clear_stacks {block met4 own x0 y0 x1 y1} {
  foreach name {VDD VSS} {
    set straps {}
    set shapes {}
    foreach swire [[$block findNet $name] getSWires] {
      foreach shape [$swire getWires] {
        if {[$shape xMax] <= $x0 || [$shape xMin] >= $x1 || [$shape yMax] <= $y0 || [$shape yMin] >= $y1} {
          continue
        }
        if {![$shape isVia] && [$shape getTechLayer] == $met4} {
          lappend straps [list [$shape xMin] [$shape xMax]]
        } else {
          lappend shapes $shape
        }
      }
    }
    foreach shape $shapes {
      if {[$shape isVia]} {
        if {$name == $own && [via_top $shape] != "met4"} {
          continue
        }
      } elseif {$name == $own || [[$shape getTechLayer] getName] ni {met2 met3}} {
        continue
      }
      foreach strap $straps {
        if {[$shape xMin] >= [lindex $strap 0] && [$shape xMax] <= [lindex $strap 1]} {
          odb::dbSBox_destroy $shape
          break
        }
      }
    }
  }
}

# UPRIGHT BARS
# A memory on its side has its met3 bars upright along its long edges. Each is joined at its
# north end: a met3 stub runs up past the strap cutback above the memory, then turns inward to
# the nearest strap of its net. The outer bar turns higher than the inner one, so that the two
# stubs never cross.
proc join_upright_bar {block swire net bar outline met3 met4 via} {
  set dbu [$block getDbUnitsPerMicron]
  set west_gap [expr {[$bar xMin] - [$outline xMin]}]
  set east_gap [expr {[$outline xMax] - [$bar xMax]}]
  set side [expr {$west_gap < $east_gap ? "west" : "east"}]
  set gap [expr {min($west_gap, $east_gap)}]
  set width [$bar dx]
  set low [expr {[$outline yMax] + round(($::env(STRAP_CUTBACK) + ($gap < 4 * $dbu ? 4.0 : 1.0)) * $dbu)}]
  set high [expr {$low + $width}]
  set best {}
  foreach shape [$swire getWires] {
    if {[$shape isVia] || [$shape getTechLayer] != $met4 || [$shape getDY] < [$shape getDX]} {
      continue
    }
    if {[$shape yMin] > $low || [$shape yMax] < $high} {
      continue
    }
    if {$side == "west" && [$shape xMin] >= [$bar xMax]} {
      set distance [expr {[$shape xMin] - [$bar xMax]}]
    } elseif {$side == "east" && [$shape xMax] <= [$bar xMin]} {
      set distance [expr {[$bar xMin] - [$shape xMax]}]
    } else {
      continue
    }
    if {$distance <= $::reach && ($best == {} || $distance < [lindex $best 0])} {
      set best [list $distance $shape]
    }
  }
  if {$best == {}} {
    return 0
  }
  set strap [lindex $best 1]
  if {$side == "west"} {
    set x0 [$bar xMin]
    set x1 [$strap xMax]
  } else {
    set x0 [$strap xMin]
    set x1 [$bar xMax]
  }
  set rise [list [$bar xMin] [expr {[$bar yMax] - $::overlap}] [$bar xMax] $high]
  clear_stacks $block $met4 [$net getName] [expr {[lindex $rise 0] - $::clearance}] [$outline yMax] \
    [expr {[lindex $rise 2] + $::clearance}] [expr {$high + $::clearance}]
  clear_stacks $block $met4 [$net getName] $x0 [expr {$low - $::clearance}] $x1 [expr {$high + $::clearance}]
  odb::dbSBox_create $swire $met3 {*}$rise STRIPE
  odb::dbSBox_create $swire $met3 $x0 $low $x1 $high STRIPE
  for {set x [expr {[$strap xMin] + $::cut_pitch / 2}]} {$x < [$strap xMax] - $::cut_pitch / 4} {incr x $::cut_pitch} {
    for {set y [expr {$low + $::cut_pitch / 2}]} {$y < $high - $::cut_pitch / 4} {incr y $::cut_pitch} {
      odb::dbSBox_create $swire $via $x $y STRIPE
    }
  }
  incr ::stubs
  return 1
}

set ::stubs 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] != "BLOCK"} {
    continue
  }
  set outline [$inst getBBox]
  set transform [$inst getTransform]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || ![$net isSpecial]} {
      continue
    }
    set swire [lindex [$net getSWires] 0]
    set joined 0
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach pin_box [$mpin getGeometry] {
        if {[$pin_box getTechLayer] != $met3} {
          continue
        }
        set bar [$pin_box getBox]
        $transform apply $bar
        if {[$bar dy] >= 0.9 * [$outline getDY]} {
          incr joined [join_upright_bar $block $swire $net $bar $outline $met3 $met4 $via]
          continue
        }
        if {[$bar dx] < 0.9 * [$outline getDX]} {
          continue
        }
        # One side is enough for the ring; the west one, where there is a strap, since the rows
        # east of the survivor memory are too short to give up a stack.
        set beside [straps_beside $net $bar $outline $met4 $reach]
        if {[dict exists $beside west]} {
          set beside [list west [dict get $beside west]]
        }
        foreach {side strap} $beside {
          if {$side == "west"} {
            set x0 [$strap xMin]
            set x1 [expr {[$bar xMin] + $overlap}]
          } else {
            set x0 [expr {[$bar xMax] - $overlap}]
            set x1 [$strap xMax]
          }
          clear_stacks $block $met4 [$net getName] $x0 [expr {[$bar yMin] - $clearance}] $x1 [expr {[$bar yMax] + $clearance}]
          odb::dbSBox_create $swire $met3 $x0 [$bar yMin] $x1 [$bar yMax] STRIPE
          set patch0 [expr {[$bar yMin] - $clearance}]
          set patch1 [expr {[$bar yMax] + $clearance}]
          foreach pad [$swire getWires] {
            if {[$pad isVia] || [$pad getTechLayer] != $met3 || [$pad xMin] < [$strap xMin] || [$pad xMax] > [$strap xMax]} {
              continue
            }
            if {[$pad yMax] >= $patch0 - $spacing && [$pad yMin] <= $patch1 + $spacing} {
              set patch0 [expr {min($patch0, [$pad yMin])}]
              set patch1 [expr {max($patch1, [$pad yMax])}]
            }
          }
          odb::dbSBox_create $swire $met3 [$strap xMin] $patch0 [$strap xMax] $patch1 STRIPE
          for {set x [expr {[$strap xMin] + $cut_pitch / 2}]} {$x < [$strap xMax] - $cut_pitch / 4} {incr x $cut_pitch} {
            for {set y [expr {[$bar yMin] + $cut_pitch / 2}]} {$y < [$bar yMax] - $cut_pitch / 4} {incr y $cut_pitch} {
              odb::dbSBox_create $swire $via $x $y STRIPE
            }
          }
          incr ::stubs
          incr joined
        }
      }
    }
    if {$joined == 0} {
      utl::error FLW 921 "No strap of [$net getName] lies beside the supply bars of [$inst getName]."
    }
  }
}
utl::info FLW 920 "Joined the memories' supply rings to the straps with $::stubs stubs."
