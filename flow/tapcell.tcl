# HARD BLOCKAGES
# Rows under a hard placement blockage are cut first, so that no tap or cell lands in the
# channels that the blockages keep for the memories' pins.
set block [ord::get_db_block]
set hard {}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    set box [$blockage getBBox]
    lappend hard [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# KEEP-OUTS
# Rows stop MACRO_KEEPOUT beside a memory and ROW_KEEPOUT above and below it. The rows are cut
# here rather than by the tap step's halo, which also dropped every row of S's back channel.
set dbu [$block getDbUnitsPerMicron]
set keep_x [expr {round($::env(MACRO_KEEPOUT) * $dbu)}]
set keep_y [expr {round($::env(ROW_KEEPOUT) * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] == "BLOCK"} {
    set box [$inst getBBox]
    lappend hard [list [expr {[$box xMin] - $keep_x}] [expr {[$box yMin] - $keep_y}] \
      [expr {[$box xMax] + $keep_x}] [expr {[$box yMax] + $keep_y}]]
  }
}
set cut 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  set site_width [$site getWidth]
  set pieces [list [list [$box xMin] [$box xMax]]]
  foreach blocked $hard {
    lassign $blocked x0 y0 x1 y1
    if {$y0 >= [$box yMax] || $y1 <= [$box yMin]} {
      continue
    }
    set kept {}
    foreach piece $pieces {
      lassign $piece left right
      if {$x0 > $left} {
        lappend kept [list $left [expr {min($right, $x0)}]]
      }
      if {$x1 < $right} {
        lappend kept [list [expr {max($left, $x1)}] $right]
      }
    }
    set pieces $kept
  }
  if {$pieces == [list [list [$box xMin] [$box xMax]]]} {
    continue
  }
  set name [$row getName]
  set origin [$box xMin]
  set y [$box yMin]
  set orient [$row getOrient]
  odb::dbRow_destroy $row
  set index 0
  foreach piece $pieces {
    lassign $piece left right
    set first [expr {int(ceil(double($left - $origin) / $site_width))}]
    set sites [expr {int(floor(double($right - $origin) / $site_width)) - $first}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_$index $site [expr {$origin + $first * $site_width}] $y $orient HORIZONTAL $sites $site_width
      incr index
    }
  }
  incr cut
}
utl::info FLW 930 "Cut $cut rows under [llength $hard] hard blockages and memory keep-outs."

# TAPS
tapcell \
  -distance 14 \
  -tapcell_master $::env(TAP_CELL_NAME) \
  -halo_width_x 0 \
  -halo_width_y 0
